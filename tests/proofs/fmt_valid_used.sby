[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top sched_ctrl_miter sched_ctrl.v sched_ctrl_mutant.v sched_ctrl_miter.sv
prep -top sched_ctrl_miter

[files]
sched_ctrl.v
sched_ctrl_mutant.v
sched_ctrl_miter.sv

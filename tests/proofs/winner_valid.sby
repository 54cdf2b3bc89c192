[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top winner_valid cells.v scheduler.v cmd_intake.v window.v desc_store.v pos_tracker.v seek_table.v eval_lane.v min_reduce.v sched_ctrl.v clock_gate.v sram_desc.v winner_valid.sv
prep -top winner_valid
flatten
cutpoint -blackbox
# Window data, access times, slots, filing, the queue bound and the commit become free
# values. That only widens what the scheduler can do, and the valid bits stay exact.
cutpoint w:dut.u_window.g_entry[*].entry w:dut.g_lane[*].u_lane.best_access w:dut.g_lane[*].u_lane.best_slot
cutpoint w:dut.write_en w:dut.write_slot w:dut.clear_slot w:dut.u_ctrl.queue_room w:dut.commit_pending
opt_clean -purge
memory_map -formal
opt -fast
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq
opt_clean -purge

[files]
cells.v
scheduler.v
cmd_intake.v
window.v
desc_store.v
pos_tracker.v
seek_table.v
eval_lane.v
min_reduce.v
sched_ctrl.v
clock_gate.v
sram_desc.v
winner_valid.sv

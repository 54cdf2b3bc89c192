[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top seek_table_gate_miter seek_table.v seek_table_mutant.v clock_gate.v gate_cell.v seek_table_gate_miter.sv
prep -top seek_table_gate_miter
memory_map
opt -fast
# Clocks are converted here, without the peephole pass that multiclock would run, because
# that pass replaces the latch of each gate by a flop.
clk2fflogic -nopeepopt

[files]
seek_table.v
seek_table_mutant.v
clock_gate.v
gate_cell.v
seek_table_gate_miter.sv

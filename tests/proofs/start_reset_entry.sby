[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top seek_table_miter -G SPARE_START=5 -G SPARE_BASE=16 seek_table.v seek_table_mutant.v seek_table_miter.sv
prep -top seek_table_miter

[files]
seek_table.v
seek_table_mutant.v
seek_table_miter.sv

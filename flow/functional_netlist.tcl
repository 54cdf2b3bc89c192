# Netlist of the stitched placement without its scan outputs

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

foreach port $::env(SCAN_OUT_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\\d+\\\])?$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST)

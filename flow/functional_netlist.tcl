# Netlist of the stitched placement without its scan outputs

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

foreach port $::env(SCAN_OUT_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\\d+\\\])?$" [$bterm getName]]} {
      # the port nets are held dont_touch for repair; this copy only feeds the proof
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST)

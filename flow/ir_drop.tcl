# Static drop of the routed grid, fed only at the ends of the TopMetal1 straps

define_corners typ
read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner typ $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Data switch in one cycle of ten; clocks and gated clocks toggle as the SDC says.
set_power_activity -input -activity 0.1
report_power

# The parent feeds the straps where they leave the core, so each end is one source.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set supply 1.2
set limit_pct 3.0
set failures 0
foreach net_name {VDD VSS} {
  set source_file $::env(RESULTS_DIR)/ir_sources_$net_name.txt
  set handle [open $source_file w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set size [expr {([$box xMax] - [$box xMin]) / $dbu}]
      foreach y [list [expr {[$box yMin] / $dbu + $size / 2}] [expr {[$box yMax] / $dbu - $size / 2}]] {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  close $handle

  sta::redirect_string_begin
  analyze_power_grid -net $net_name -corner typ -vsrc $source_file \
    -voltage_file $::env(RESULTS_DIR)/ir_voltage_$net_name.csv
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)} $report -> drop]} {
    puts "Drop: no figure for $net_name"
    incr failures
    continue
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "Drop: %s %.2f mV, %.2f %% of %.2f V" $net_name [expr {1000 * $drop}] $percent $supply]
  if {$percent > $limit_pct} {
    incr failures
  }
}
if {$failures > 0} {
  puts "Drop: failed"
  exit 1
}
puts "Drop: passed"

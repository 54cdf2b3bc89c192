# Worst paths of the named path classes on a routed layout at the slow corner, for the
# specification's timing budgets: openroad -exit scripts/path_report.tcl
# Inputs by environment: DEF_FILE, SPEF_FILE, REPORT_FILE, PLATFORM_DIR, SRAM_DIR, MACROS,
# and PATH_SDC, the functional mode's constraints (constraints/func.sdc if unset)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
if {[info exists ::env(PATH_SDC)]} {
  read_sdc $::env(PATH_SDC)
} else {
  read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]

# The specification's 5% on-chip variation
set_timing_derate -late 1.05
set_timing_derate -early 0.95

proc flops {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match sg13g2_*dfrbp* [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

proc macro_pins {pattern} {
  return [concat [get_pins -quiet $pattern/A_DOUT*] [get_pins -quiet $pattern/B_DOUT*]]
}

# Path classes: name, -from objects, -to objects
set classes [list \
  bank_read [macro_pins u_stage.u_bank*.u_mem] [get_pins -quiet -of_objects [flops u_stage.capture*] -filter "direction == input"] \
  capture_to_read_mux [flops u_stage.capture*] [flops u_stage.read_data*] \
  read_mux_to_fifo [flops u_stage.read_data*] [get_pins -quiet u_link_fifo.u_fifo_*.u_mem/A_DIN*] \
  ring_read_mux [all_registers -clock_pins] [get_pins -quiet -of_objects [flops u_ring.holding*] -filter "direction == input"] \
  seek_lookup [flops u_sched.g_lane*.u_lane.stage1_distance*] [all_registers -data_pins] \
  segment_select [flops u_sched.u_table.active_*] [all_registers -data_pins] \
  lane_arithmetic [flops u_sched.u_table.*] [get_pins -quiet -of_objects [flops u_sched.g_lane*] -filter "direction == input"] \
  lane_to_min_reduce [flops u_sched.g_lane*] [get_pins -quiet -of_objects [flops u_sched.u_reduce*] -filter "direction == input"] \
  descriptor_read [macro_pins u_sched.u_store.u_desc.u_mem] [all_registers -data_pins] \
  dispatch_ports [all_registers -clock_pins] [get_ports disp_*] \
  servo_ports [get_ports servo_*] [all_registers -data_pins] \
  command_ports [get_ports cmd_*] [all_registers -data_pins] \
  command_ready [all_registers -clock_pins] [get_ports cmd_ready] \
  formatter_ports [get_ports fmt_*] [concat [all_registers -data_pins] [get_pins -quiet u_stage.u_bank*.u_mem/A_DIN*]] \
  link_ports [all_registers -clock_pins] [get_ports link_*] \
]

set report [open $::env(REPORT_FILE) w]
foreach {name from to} $classes {
  if {![llength $from] || ![llength $to]} {
    puts $report [format "%-22s no objects" $name]
    puts "Paths: FAIL, class $name found no objects"
    close $report
    exit 1
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts $report [format "%-22s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-22s slack %7.3f ns  %s -> %s" $name [get_property $path slack] $start $end]
}
close $report
puts "Paths: written to $::env(REPORT_FILE)"

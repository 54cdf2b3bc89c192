# Workload power of a saved stage: STAGE_DEF, ACTIVITY (a sign-off activity file), GATE_RATES

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(STAGE_DEF)
read_sdc constraints/g125/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Activity of release 3.0's workload run, by pin name (instance.pin in the file), in
# transitions per second there and per ns here
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list [expr {$density * 1e-9}] $duty]
  }
}
close $file
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    sta::set_power_pin_activity $pin [expr {$density * 1e9}] $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
puts "Stage power: [dict size $activity] activities read, $annotated pins and ports annotated"
if {$annotated == 0} {
  puts "Stage power: FAIL, no pin of the stage has an activity"
  exit 1
}

# A gate that release 3.0 did not have passes the core clock only at the rate that the RTL
# monitor counts for its enable. Its copies' outputs and their flops' clock pins get that
# rate, and the rest of the netlist keeps release 3.0's activity.
set core_density [expr {2.0 / [get_property [get_clocks clk_core] period]}]
set gated_pins 0
foreach {pattern rate} $::env(GATE_RATES) {
  set gates [get_cells -quiet $pattern]
  if {[llength $gates] == 0} {
    puts "Stage power: FAIL, no gate matches $pattern"
    exit 1
  }
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach pin [concat $output $pins] {
      set_power_activity -pins $pin -density [expr {$core_density * $rate}] -duty [expr {0.5 * $rate}]
      incr gated_pins
    }
  }
}
puts "Stage power: $gated_pins pins at a gate's enable rate"

report_power

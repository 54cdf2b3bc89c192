# Post-route ECO: sizing and buffering on the routed database

proc extract_routed {name} {
  set spef $::env(OBJECTS_DIR)/5_4_eco_$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst slack of each corner and the violation counts, as a dict
proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set figures "$check $corner" [format "%+.3f" $worst]
    }
  }
  dict set figures "setup endpoints failing" [sta::endpoint_violation_count max]
  dict set figures "hold endpoints failing" [sta::endpoint_violation_count min]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

proc router_violations {name} {
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc_$name.rpt
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $count
}

# Master, location and orientation of every instance
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Libraries and routed database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# Constraints with the tree in place
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# State before
extract_routed before
set before [timing_figures]
dict set before "router violations" [router_violations before]
dict set before "antenna violations" [check_antennas]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

remove_fillers
set cells_before [cell_states]
set nets_before [net_pins]

# Repair on the extracted wires
# Hold repair also pads ends that meet the margin narrowly, so each repair runs only where
# a figure misses. A clean layout then keeps its cells and wires.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set worst_setup [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {dict get $before "setup $corner"}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {dict get $before "hold $corner"}]]
set electrical [expr {[dict get $before "slew violations"] + [dict get $before "capacitance violations"]
  + [dict get $before "fanout violations"]}]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
if {$electrical > 0} {
  repair_design
}
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Cells added, resized or moved
set changed {}
set added 0
set resized 0
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    incr added
  } elseif {$state ne [dict get $cells_before $name]} {
    dict set changed $name 1
    if {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
      incr resized
    }
  }
}

# Legalize only those
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name] || $state ne [dict get $cells_before $name]} {
    dict set changed $name 1
  }
}
set rerouted 0
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name]}]
  foreach pin $pins {
    if {[dict exists $changed [lindex [split $pin /] 0]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $added cells added, $resized resized, $rerouted nets to route again"

# Incremental routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill and placement check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Kept cells that the repair resized and legalization moved, for a frozen layout's exceptions
if {[info exists ::env(ECO_MOVED)] && $::env(ECO_MOVED) ne ""} {
  set file [open $::env(ECO_MOVED) w]
  dict for {name state} [cell_states] {
    if {[dict exists $cells_before $name] && [lrange $state 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
      puts $file $name
    }
  }
  close $file
}

# State after
extract_routed after
set after [timing_figures]
dict set after "router violations" [router_violations after]
dict set after "antenna violations" [check_antennas]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

puts [format "ECO: %-24s %10s %10s" figure before after]
dict for {figure value} $before {
  puts [format "ECO: %-24s %10s %10s" $figure $value [dict get $after $figure]]
}
puts "ECO: cells added $added, resized $resized, nets routed again $rerouted"

# Result written only if clean
# An open net has already stopped the extraction. A miss that the input had and the repair
# could not mend is let through, so that sign-off can judge the layout.
set faults {}
if {[dict get $after "router violations"] > 0} {
  lappend faults "router violations"
}
foreach figure {"setup endpoints failing" "hold endpoints failing" "slew violations"
    "capacitance violations" "fanout violations" "antenna violations"} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    lappend faults "more $figure"
  } elseif {[dict get $after $figure] > 0} {
    puts "ECO: $figure left: [dict get $after $figure]"
  }
}
if {[llength $faults] > 0} {
  error "ECO: [join $faults {, }] after the repair"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb

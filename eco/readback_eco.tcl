# Functional ECO on the routed release 1.0 database: the active-set read-back and spare cells

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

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

proc router_violations {name} {
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_3_readback_drc_$name.rpt
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $count
}

# A tie cell of its own beside each constant input
proc tie_net {value} {
  set block [ord::get_db_block]
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set name eco1_tie_[incr ::tie_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $pin] connect $net
  lappend ::new_cells $inst
  return $net
}

# Net that a cone input names: a pin of a kept cell, a port or a constant
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: cone input $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9_]} $name/$pin _]]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    const {
      return [tie_net $name]
    }
  }
  error "ECO: unknown cone input $source"
}

# Libraries, routed database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(BASE_RESULTS)/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
set cells_before [cell_states]
set nets_before [net_pins]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# New cones, from the netlist comparison
source $::env(ECO_CONES)
set ::new_cells {}
set ::tie_count 0
set local_nets {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend ::new_cells $inst
  foreach {pin net_name} $pins {
    if {![dict exists $local_nets $net_name]} {
      dict set local_nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $local_nets $net_name]
  }
}

# Cone inputs join the kept logic
foreach leaf $eco_leaves {
  lassign $leaf net_name source
  if {![dict exists $local_nets $net_name]} {
    continue
  }
  set local [dict get $local_nets $net_name]
  set target [source_net $source]
  foreach iterm [$local getITerms] {
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbNet_destroy $local
}

# Changed registers take the new cones
set stale {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend stale [$old getName]
  }
  $iterm disconnect
  if {[lindex $source 0] eq "net"} {
    set net [dict get $local_nets [lindex $source 1]]
  } else {
    set net [source_net $source]
  }
  $iterm connect $net
}

# Gates left without a load
# Only the drivers of nets that lost a load are looked at, so cells without an output
# (antenna diodes, taps) and logic outside the old cones are never touched.
set removed {}
while {[llength $stale] > 0} {
  set net [$block findNet [lindex $stale end]]
  set stale [lrange $stale 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {dfrbp|dllrq|lgcp} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend stale [$input getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $eco_cells] cone cells and $::tie_count tie cells added, [llength $removed] dead cells removed"

# New cells start at the centre of what they connect to
proc centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lassign [dict get $placed $neighbour] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $::new_cells
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set location [centre $inst $placed]
    if {$location eq ""} {
      lappend next $inst
    } else {
      set located($inst) $location
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "ECO: no location for [llength $next] cells"
  }
  foreach inst [array names located] {
    dict set placed $inst $located($inst)
  }
  array unset located
  set waiting $next
}
foreach inst $::new_cells {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# Spread the new cells with every kept cell locked
# Piled at their centres, the read multiplexer's 1,300 cells overflowed the routes around
# the ring node by 5,000 tracks, so the placer spreads them along their inputs first.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -routability_driven -density $::env(ECO_DENSITY) -pad_left $::env(ECO_PAD) -pad_right $::env(ECO_PAD)

# A grid point over a macro moves to the nearest side of its keep-out, so that groups also
# stand in the channels and lanes beside the banks, where the staging and link logic is
proc inside_keep_out {x y boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] - 20000 && $x < [$box xMax] + 20000 && $y > [$box yMin] - 20000 && $y < [$box yMax] + 20000} {
      return 1
    }
  }
  return 0
}

proc free_point {x y boxes core} {
  if {![inside_keep_out $x $y $boxes]} {
    return [list $x $y]
  }
  set best ""
  set best_distance 0
  foreach box $boxes {
    if {!($x > [$box xMin] - 20000 && $x < [$box xMax] + 20000 && $y > [$box yMin] - 20000 && $y < [$box yMax] + 20000)} {
      continue
    }
    foreach candidate [list [list [expr {[$box xMin] - 25000}] $y] [list [expr {[$box xMax] + 25000}] $y] \
        [list $x [expr {[$box yMin] - 25000}]] [list $x [expr {[$box yMax] + 25000}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] + 5000 || $cx > [$core xMax] - 5000 || $cy < [$core yMin] + 5000 || $cy > [$core yMax] - 5000} {
        continue
      }
      if {[inside_keep_out $cx $cy $boxes]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Spare-cell groups in a regular grid over the standard-cell area
# Each group sits in free rows and has its own tie cells, so a metal-only fix later only
# reconnects wires. The flops have no clock, so the tree and the chains stay as they are.
set spare_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1
  sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set spares {}
set groups {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set location [free_point $x $y $macro_boxes $core]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set near_other 0
    foreach group $groups {
      if {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y) < 100000} {
        set near_other 1
      }
    }
    if {$near_other} {
      continue
    }
    set group [llength $groups]
    lappend groups [list $group $x $y]
    set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie_low]
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tie_high]
    set low_net [odb::dbNet_create $block spare_${group}_low]
    set high_net [odb::dbNet_create $block spare_${group}_high]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    set members [list $low $high]
    set index 0
    foreach master $spare_masters {
      incr index
      if {[string match *dfrbp* $master]} {
        set name spare_${group}_flop_$index
      } else {
        set name spare_${group}_$index
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spares $inst
    }
  }
}
puts "ECO: [llength $groups] spare groups, [llength $spares] spare cells"

# Legalize the new cells only
global_connect
detailed_placement

# Kept cells and untouched nets are held from here on
# Resized in place, a kept cell no longer fits its row and is moved by legalization. The
# repairs size and buffer the new logic and the nets that it joins, and nothing else, so
# the margins below buy headroom only on the new read path.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets 0
dict for {name pins} [net_pins] {
  if {[dict exists $nets_before $name] && $pins eq [dict get $nets_before $name]} {
    [$block findNet $name] setDoNotTouch 1
    incr held_nets
  }
}
puts "ECO: $held_nets untouched nets held"

# First repair of the new read path, on placement estimates
if {$::env(ECO_PLACED_MARGIN) > 0} {
  estimate_parasitics -placement
  # Long wires of the spread multiplexer are buffered early, because sign-off's slower
  # extraction turns a weak gate on such a wire into a slew miss.
  repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin 50 -cap_margin 30
  repair_timing -setup -setup_margin $::env(ECO_PLACED_MARGIN) -skip_pin_swap -skip_gate_cloning
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name state} [cell_states] {
  if {[dict exists $cells_before $name] && $state ne [dict get $cells_before $name]} {
    puts "ECO: kept cell moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved kept cells moved in legalization"
}

# Wires of every net whose pins changed
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
  }
}
set rerouted {}
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name]}]
  if {!$touched} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "ECO: [llength $rerouted] nets to route"

# Incremental routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_readback.rpt
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
  write_db $::env(RESULTS_DIR)/5_3_readback_grt.odb
  exit
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_readback_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
}
check_placement -verbose

# Record of the change
set states [cell_states]
set added {}
set removed {}
dict for {name state} $states {
  if {![dict exists $cells_before $name] && ![string match spare_* $name]} {
    lappend added [list $name [lindex $state 0]]
  }
}
dict for {name state} $cells_before {
  if {![dict exists $states $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}
set record [open $::env(ECO_RECORD) w]
puts $record "cells added: [llength $added] logic, [llength $spares] spare"
puts $record "cells removed: [llength $removed]"
puts $record "nets routed again: [llength $rerouted]"
puts $record "spare groups: [llength $groups]"
foreach group $groups {
  lassign $group index x y
  puts $record [format "spare group %d at (%.1f, %.1f) um, %d cells" $index [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength $spare_masters] + 2}]]
}
foreach cell [lsort -index 0 $added] {
  puts $record "added [join $cell { }]"
}
foreach cell [lsort -index 0 $removed] {
  puts $record "removed [join $cell { }]"
}
foreach name [lsort $rerouted] {
  puts $record "rerouted $name"
}
close $record

# The frozen table's exceptions: the removed cells, and the spare flops that join no tree
set except [open $::env(ECO_EXCEPT) w]
puts $except "# Generated by make eco (eco/readback_eco.tcl): cells that the read-back ECO removes"
puts $except "\[frozen\]"
puts $except "except = \["
foreach cell [lsort -index 0 $removed] {
  puts $except "  \"[lindex $cell 0]\","
}
puts $except "  \"spare_*_flop_*\","
puts $except "\]"
close $except

set violations [router_violations after]
if {$violations > 0} {
  error "ECO: $violations router violations"
}
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Clock trunks, the FIFO read clock and timing repair on the built tree

# Port budgets follow the tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reaches_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock]
        || [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]])} {
      return 1
    }
  }
  return 0
}

# Trunk and top two levels of each controlled clock
# A level ends where a net branches; the nets of a chain of single loads stay on their level.
# The router keeps every clock net that reaches no register on Metal4 and Metal5 (fastroute.tcl).
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets 0
foreach root_pin {u_occ_core.u_mux.u_cell/X u_occ_link.u_mux.u_cell/X} {
  set root [[$block findITerm $root_pin] getNet]
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net level
    if {[reaches_sink $net]} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend loads [[[$iterm getInst] findITerm [expr {[[$iterm getInst] findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
    set next_level [expr {[llength [$net getITerms]] > 2 ? $level + 1 : $level}]
    if {$next_level > 2} {
      continue
    }
    foreach load $loads {
      lappend front [list $load $next_level]
    }
  }
}
puts "Clocks: $trunk_nets trunk nets at double width and spacing"

# FIFO read clock on an early branch
# Port B's read data have the least slack in clk_link, so both B_CLK pins are hung on a
# buffer of their own, fed from the nearest net of the same sense whose arrival puts them
# up to 0.3 ns ahead of the link registers.
set read_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend read_pins [$inst findITerm B_CLK]
  }
}
set leaf_net [[lindex $read_pins 0] getNet]
set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {[string match sg13g2_sdfrbp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
      && [lsearch -exact [get_property $pin clocks] [get_clocks clk_link]] >= 0} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set link_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$link_mean - 0.3}]
set buffer_delay 0.12

set feed ""
set net $leaf_net
set inverted 0
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    break
  }
  set inst [$driver getInst]
  set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : ""}]
  if {$input eq ""} {
    break
  }
  if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  set net [$input getNet]
  set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  if {$arrival + $buffer_delay < $target} {
    break
  }
  if {!$inverted} {
    set feed $net
  }
}

if {$feed ne ""} {
  set read_net [odb::dbNet_create $block fifo_read_clock]
  $read_net setSigType CLOCK
  set read_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] fifo_read_clock_buffer]
  [$read_buffer findITerm A] connect $feed
  [$read_buffer findITerm X] connect $read_net
  set sum_x 0
  set sum_y 0
  foreach pin $read_pins {
    $pin disconnect
    $pin connect $read_net
    set box [$pin getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  $read_buffer setLocation [expr {$sum_x / [llength $read_pins]}] [expr {$sum_y / [llength $read_pins]}]
  $read_buffer setPlacementStatus PLACED

  # Drop the old branch where it now drives nothing
  set net $leaf_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[net_driver $net] getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
  global_connect
  puts [format "Clocks: FIFO read clock fed from %s, link registers at %.3f ns on average" \
    [$feed getName] $link_mean]
} else {
  puts "Clocks: no earlier net of the same sense for the FIFO read clock"
}

# Core SRAM clocks no earlier than the skew allows
# The tree builder puts the SRAMs on a tree of their own, and those next to the FIFO pocket
# came 0.6 ns ahead of the latest core flops. Each SRAM that leads them by more than 0.45 ns
# (CORE_SRAM_LEAD_NS, if set) gets a buffer of its own in front of its clock pin.
estimate_parasitics -placement
set sram_lead 0.45
if {[info exists ::env(CORE_SRAM_LEAD_NS)]} {
  set sram_lead $::env(CORE_SRAM_LEAD_NS)
}
set core_latest 0.0
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {[string match sg13g2_sdfrbp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
      && [lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] >= 0} {
    set core_latest [expr {max($core_latest, [get_property $pin arrival_max_rise])}]
  }
}
set delayed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"
      || [string match *2P* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  if {$core_latest - $arrival <= $sram_lead} {
    continue
  }
  set feed [$clock_pin getNet]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "[$inst getName]_clock_buffer"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + ([$inst getOrient] eq "MX" ? 3000 : -6000)}]
  $buffer setPlacementStatus PLACED
  incr delayed
  puts [format "Clocks: %s clocked at %.3f ns against %.3f ns, buffered" [$inst getName] $arrival $core_latest]
}
global_connect
puts "Clocks: $delayed core SRAM clocks buffered"

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min

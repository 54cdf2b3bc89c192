# Routing of a metal-only ECO's changed nets on Metal1 to Metal4, every other wire held

proc fail {message} {
  puts "ECO: $message"
  exit 1
}

# Libraries and layout
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# Changed nets
# ECO_NETS has one net a line, named as in the DEF with or without its backslash escapes
# (u_ring.bus_data[1] or u_ring.bus_data\[1\]).
set changed {}
set names [open $::env(ECO_NETS)]
foreach line [split [read $names] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    fail "net $name is to be routed but already has wiring"
  }
  dict set changed [$net getName] $net
}
close $names
puts "ECO: [dict size $changed] nets to route"

# A special box is written to DEF as a path on an integer centre line, so a patch that is
# odd in both directions (5 by 175 nm, say) is held as two overlapping boxes one unit
# narrower, which cover exactly the same area.
proc hold_box {swire layer x1 y1 x2 y2} {
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$width % 2 == 0 || $height % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  } elseif {$width >= $height} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 NONE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 NONE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] NONE
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 NONE
  }
}

# Every other net held as special wiring
# The router moves regular wires of other nets to make room, and FIXED or dont_touch wires
# do not stop it. Special wiring it leaves alone, so each held net is made special and its
# wire is rebuilt as special boxes of exactly the same rectangles and vias.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  odb::dbWire_destroy $wire
}
puts "ECO: $held nets held as special wiring"

# Layers
# Metal2 is the lowest routing layer, as in the flow, and the router still reaches the
# cells' pins on Metal1 and Via1. The tracks come with the DEF. The flow's capacity
# derating is left out, because global routing does not see the held wires and a few
# nets use well under 1 % of any layer.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Routing
# Antennas are cured by routing alone, so that no cell is added, and a route that does not
# converge can be stopped from outside. Both take the router's own options, which the hooks
# in ROUTE_HOOKS hold, as does its wiring check below.
source $::env(ROUTE_HOOKS)
set reports [file rootname $::env(ECO_DEF_OUT)]
set start [clock seconds]
global_route -verbose
eco_detailed_route Metal2 Metal4 ${reports}_route_drc.rpt ${reports}.stop
puts "ECO: routed in [expr {[clock seconds] - $start}] s"

# Violations, opens and antennas
# The router's own count includes opens, which drt::check_drc leaves out, so both are taken.
set report [open ${reports}_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ECO: router violations $violations"

drt::check_drc -output_file ${reports}_drc.rpt
set category [$block findMarkerCategory DRC]
set checked [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "ECO: violations found by drt::check_drc $checked"

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "ECO: nets left unrouted [llength $unrouted] [join $unrouted]"

# Only the changed nets have regular wiring now, so every fault found is theirs.
set wiring_faults [eco_wiring_faults]
puts "ECO: wiring faults (opens, dead ends, rings) $wiring_faults"

set antennas 0
set antenna_report [open ${reports}_antennas.rpt w]
dict for {name net} $changed {
  set count [check_antennas -net $name -verbose]
  puts $antenna_report "$name $count"
  incr antennas $count
}
close $antenna_report
puts "ECO: antenna violations on the changed nets $antennas"

if {$violations > 0 || $checked > 0 || [llength $unrouted] > 0 || $wiring_faults > 0} {
  fail "routing is not clean, no DEF written"
}
write_def $::env(ECO_DEF_OUT)

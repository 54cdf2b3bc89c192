# Window clock gates ahead of the tree

# Each window entry's gate clocks some 36 flops. The gate is copied for every four flops
# or fewer, each copy at the middle of its own flops, so that the gate stays the last cell
# before them and the tree builder balances its clock pin only. The kit has this gate in
# one size: with eight flops a copy's clock edge took 306 ps at the typical corner, against
# the 150 ps allowed; four within 100 um keep it under 110 ps.
set block [ord::get_db_block]
set flops_per_gate 4
set group_span [expr {100 * [$block getDbUnitsPerMicron]}]
set gate_master sg13g2_slgcp_1
set copies 0
set gated_nets {}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve along the wider side until each group fits one gate
# A group also spans 100 um at most (half-perimeter): an entry's flops lie along a strip
# of the placement, and four far apart load the gate as much as eight together.
proc split_flops {flops size span} {
  set count [llength $flops]
  set xs [lmap member $flops {lindex $member 1}]
  set ys [lmap member $flops {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $flops]
  }
  set flops [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set groups [expr {max(($count + $size - 1) / $size, 2)}]
  set first [expr {int(round($count * double($groups / 2) / $groups))}]
  return [concat [split_flops [lrange $flops 0 [expr {$first - 1}]] $size $span] \
    [split_flops [lrange $flops $first end] $size $span]]
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $gate_master} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops {}
  set other 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $iterm {*}[pin_center $iterm]]
    } else {
      incr other
    }
  }
  # The controllers' gates feed their muxes and stay as they are.
  if {$other > 0 || [llength $flops] == 0} {
    continue
  }

  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set k 0
  foreach group [split_flops $flops $flops_per_gate $group_span] {
    if {$k == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$k"]
      foreach pin {GATE CLK SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$k"]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    $copy setLocation [expr {$sum_x / [llength $group] - $width / 2}] \
      [expr {$sum_y / [llength $group] - $height / 2}]
    $copy setPlacementStatus PLACED
    $net setSigType CLOCK
    lappend gated_nets $net
    incr k
  }
}

# The tree builder leaves these nets unbuffered.
foreach net $gated_nets {
  $net setDoNotTouch 1
}
global_connect
detailed_placement
puts "Clock gates: $copies copies added, [llength $gated_nets] gated nets of $flops_per_gate flops at most"

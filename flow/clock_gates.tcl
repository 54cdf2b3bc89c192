# Window clock gates ahead of the tree

# Each window entry's gate clocks 48 flops, past the kit's fanout of eight. The gate is
# copied once for every eight flops, each copy beside its own flops, so that the gate stays
# the last cell before them and the tree builder balances its clock pin only.
set block [ord::get_db_block]
set fanout 8
set gate_master sg13g2_slgcp_1
set copies 0
set gated_nets {}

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
      lassign [[$iterm getInst] getLocation] x y
      lappend flops [list $iterm $x $y]
    } else {
      incr other
    }
  }
  # The controllers' gates feed their muxes and stay as they are.
  if {$other > 0 || [llength $flops] == 0} {
    continue
  }

  # Groups of up to eight flops, in strips of the placement
  set groups [expr {int(ceil([llength $flops] / double($fanout)))}]
  set size [expr {int(ceil([llength $flops] / double($groups)))}]
  set flops [lsort -integer -index 2 $flops]
  set strips {}
  for {set k 0} {$k < $groups} {incr k} {
    lappend strips [lsort -integer -index 1 [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
  }

  set width [[$gate getMaster] getWidth]
  for {set k 0} {$k < $groups} {incr k} {
    set strip [lindex $strips $k]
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
      foreach member $strip {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach member $strip {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    $copy setLocation [expr {$sum_x / [llength $strip] - $width / 2}] [expr {$sum_y / [llength $strip]}]
    $copy setPlacementStatus PLACED
    $net setSigType CLOCK
    lappend gated_nets $net
  }
}

# The tree builder leaves these nets unbuffered.
foreach net $gated_nets {
  $net setDoNotTouch 1
}
global_connect
detailed_placement
puts "Clock gates: $copies copies added, [llength $gated_nets] gated nets of $fanout flops at most"

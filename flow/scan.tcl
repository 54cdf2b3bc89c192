# Scan: flops are swapped on the floorplan and stitched after global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  return [$bterm getNet]
}

proc placed_share {} {
  set cells 0
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
      if {[$inst isPlaced]} {
        incr placed
      }
    }
  }
  return [expr {double($placed) / max($cells, 1)}]
}

# Tie cells are placed at the floorplan already, so the stage shows in the share of placed cells.
if {[placed_share] < 0.5} {

  # Swap every functional flop for its scan twin
  # The twin has more pins, so each flop is made anew under its name. Exceptions on these flops
  # are dropped in this session only; later stages read the constraints again by name.
  # Every scan enable hangs on the test-mode gate's output, so scan_en acts only in test mode
  set scan_enable NULL
  foreach inst [$block getInsts] {
    if {[string match u_scan_enable* [$inst getName]]} {
      set scan_enable [[$inst findITerm X] getNet]
    }
  }
  if {$scan_enable eq "NULL"} {
    error "Scan: no scan enable gate"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> only_q drive]} {
      continue
    }
    set twin [$db findMaster sg13g2_sdfrbp${only_q}_$drive]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    # SI shares D until the stitch, so that no input floats and placement sees no new net.
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $nets D]
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"

} else {

  # Clock domain of a flop, traced back through gates and buffers
  proc clock_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return none
      }
      if {[regexp {^(u_occ_core|u_occ_link)[./]} [$driver getName] -> controller]} {
        return $controller
      }
      set input ""
      foreach pin {CLK A} {
        set iterm [$driver findITerm $pin]
        if {$iterm ne "NULL"} {
          set input $iterm
          break
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        return none
      }
      set net [$input getNet]
    }
    return none
  }

  # Flops by domain; the controllers' own flops, the capture select and spare flops stay out
  set domains {u_occ_core core u_occ_link link clk_ring ring}
  set flops {core {} link {} ring {}}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(u_occ_core|u_occ_link)[./]} $name] || [string match *capture_select* $name]
        || [string match spare_* $name]} {
      continue
    }
    set source [clock_domain [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
      error "Scan: flop $name is clocked from $source"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $domains $source] [list $inst $x $y]
  }

  # Chains by location: strips across x, each run up its west half and down its east half
  proc order_chain {members} {
    set members [lsort -real -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set band 30000
    set up [lrange $members 0 [expr {$half - 1}]]
    set down [lrange $members $half end]
    set chain {}
    foreach {part direction} [list $up -increasing $down -decreasing] {
      set part [lsort -integer $direction -index 2 $part]
      set rows {}
      foreach member $part {
        dict lappend rows [expr {[lindex $member 2] / $band}] $member
      }
      set flip 0
      foreach row [dict keys $rows] {
        set order [expr {$flip ? "-decreasing" : "-increasing"}]
        lappend chain {*}[lsort -integer $order -index 1 [dict get $rows $row]]
        set flip [expr {!$flip}]
      }
    }
    return $chain
  }

  # Strips differ by one flop at most: the last ones take the remainder, as release 1.2's
  # chain 5 took its added flop, which the testbench's scan test expects.
  proc split_strips {members count} {
    set members [lsort -integer -index 1 $members]
    set size [expr {[llength $members] / $count}]
    set extra [expr {[llength $members] % $count}]
    set strips {}
    set first 0
    for {set k 0} {$k < $count} {incr k} {
      set length [expr {$size + ($k >= $count - $extra ? 1 : 0)}]
      lappend strips [lrange $members $first [expr {$first + $length - 1}]]
      incr first $length
    }
    return $strips
  }

  set chains [split_strips [dict get $flops core] $::env(SCAN_CHAINS_CORE)]
  lappend chains [dict get $flops link] [dict get $flops ring]

  # A chain must not end on the first stage of a synchronizer: its output would cross untimed.
  proc first_stage {inst} {
    return [regexp {[./]stage1(\\?\[\d+\\?\])?($|\$|[./])} [$inst getName]]
  }

  set buffer [$db findMaster sg13g2_buf_2]
  set limit $::env(SCAN_CHAIN_LIMIT)
  set index 0
  foreach members $chains {
    set chain [order_chain $members]
    if {[llength $chain] == 0} {
      error "Scan: chain $index is empty"
    }
    if {[llength $chain] > $limit} {
      puts "Scan: warning, chain $index has [llength $chain] flops, over $limit"
    }
    set last [expr {[llength $chain] - 1}]
    if {[first_stage [lindex $chain $last 0]]} {
      for {set k $last} {$k >= 0 && [first_stage [lindex $chain $k 0]]} {incr k -1} {}
      if {$k < 0} {
        error "Scan: chain $index holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    # scan_in drives the head, through the port buffer if there is one
    set previous [port_net scan_in\[$index\]]
    foreach iterm [$previous getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
          && [$iterm isInputSignal]} {
        set previous [[[$iterm getInst] findITerm X] getNet]
      }
    }
    foreach member $chain {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # The tail drives scan_out through a buffer in place of the tie-off
    set out_net [port_net scan_out\[$index\]]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      set tie_net [[$driver findITerm A] getNet]
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          error "Scan: scan_out\[$index\] carries logic from [[$iterm getInst] getName]"
        }
      }
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $previous
    } else {
      set tie_net NULL
      if {$driver ne ""} {
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
          error "Scan: scan_out\[$index\] is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
      }
      set driver [odb::dbInst_create $block $buffer scan_out_buffer_$index]
      [$driver findITerm A] connect $previous
      [$driver findITerm X] connect $out_net
    }
    lassign [[lindex $chain $last 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    # Drop a tie cell that drives nothing now
    if {$tie_net ne "NULL"} {
      set readers 0
      set tie ""
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }

    lassign [lindex $chain 0] head
    lassign [lindex $chain $last] tail
    puts [format "Scan: chain %d, %d flops, from %s to %s" $index [llength $chain] \
      [$head getName] [$tail getName]]
    incr index
  }

  # New cells join the supply nets
  global_connect

  # The chains reach scan_in ports that had no load when the ports were buffered.
  source $::env(LAYOUT_SCRIPTS)/ports.tcl
  buffer_open_ports stitch
  check_port_buffers
}

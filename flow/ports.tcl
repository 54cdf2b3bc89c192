# Port buffers: one buffer between each switching port and the logic

# Antenna diodes are not logic, and clock ports get their own trees.
proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_port_buffer {iterm} {
  return [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Ports whose net meets logic directly, as {port direction} pairs
proc unbuffered_ports {} {
  set clocks [clock_ports]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} {
      continue
    }
    set loads [port_loads $net]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] > 1 || ([llength $loads] == 1 && ![is_port_buffer [lindex $loads 0]])} {
        lappend found [list $bterm INPUT]
      }
    } else {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && ([llength $loads] > 0 || ![is_port_buffer $driver])} {
        lappend found [list $bterm OUTPUT]
      }
    }
  }
  return $found
}

# The port keeps its own net, so the netlist's port and net names stay equal, and the
# logic moves to a new net behind a buffer at the pin. The port nets are then marked
# dont_touch, so that repair can size the buffer but neither bypass nor rebuffer it.
proc buffer_open_ports {stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach entry [unbuffered_ports] {
    lassign $entry bterm direction
    set name [$bterm getName]
    set port_net [$bterm getNet]
    set logic_net [odb::dbNet_create $block "port_net_${stage}_$count"]
    set buffer [odb::dbInst_create $block $master "port_buffer_${stage}_$count"]
    foreach iterm [$port_net getITerms] {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect $logic_net
    }
    if {$direction eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $logic_net
    } else {
      [$buffer findITerm A] connect $logic_net
      [$buffer findITerm X] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "Ports: $name gets [$buffer getName] ($stage)"
    incr count
  }

  # Every buffered port keeps its net as it is; clock ports are left to the tree builder
  set clocks [clock_ports]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni $clocks} {
      $net setDoNotTouch 1
    }
  }
  global_connect
  puts "Ports: $count buffers added ($stage)"
  return $count
}

proc check_port_buffers {} {
  set left [unbuffered_ports]
  foreach entry $left {
    puts "Ports: [[lindex $entry 0] getName] ([lindex $entry 1]) meets logic with no buffer"
  }
  if {[llength $left] > 0} {
    error "Ports: [llength $left] ports are not buffered"
  }
  puts "Ports: every switching port is buffered"
}

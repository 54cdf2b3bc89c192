# CI checks on the globally placed design with its scan chains

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "Checks: FAIL $text"
}

# Slow corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(CONSTRAINTS_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fail "constraint: $line"
  }
}

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts $setup_messages
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $setup_messages -> verb count] && $count > 0} {
  fail "$count unconstrained endpoints"
}

# Spare flops have no clock by design, so their clock pins are counted apart.
set unclocked 0
set spare_clocks 0
set listing 0
foreach line [split $setup_messages \n] {
  if {[regexp {There (are|is) \d+ unclocked register} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_* $pin]} {
      incr spare_clocks
    } else {
      incr unclocked
    }
  } else {
    set listing 0
  }
}
if {$unclocked > 0} {
  fail "$unclocked unclocked register pins"
}
if {$spare_clocks > 0} {
  puts "Checks: $spare_clocks unclocked spare flop clock pins"
}

# Macros: fixed, R0 or MX, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Checks: [llength $macros] macros"

# Pins by edge
set die [$block getDieArea]
set edges {
  west {cmd_* ring_* clk_ring rst_ring_n}
  south {servo_* disp_* fmt_* scan_* test_mode clk_core clk_scan rst_core_n}
  east {link_* clk_link rst_link_n}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not the ${wanted}"
  }
}

# Signal layers
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "Metal5"} {
  fail "signals may be routed up to $top_layer"
}

# Supplies: every supply pin on its net, and each grid connected
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "Checks: $supply_pins supply pins connected"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

# Scan chains, traced from scan_in to scan_out
proc through_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc reaches_port {net port} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
  foreach candidate $nets {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set chain_count [llength [get_ports scan_in*]]
for {set k 0} {$k < $chain_count} {incr k} {
  set net [through_buffer [[$block findBTerm "scan_in\[$k\]"] getNet]]
  set length 0
  set clocks {}
  set ends ""
  while {$length <= 20000} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set ends [$next getName]
    set clock_net [[$next findITerm CLK] getNet]
    if {[lsearch -exact $clocks [$clock_net getName]] < 0} {
      lappend clocks [$clock_net getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0 || ![reaches_port $net "scan_out\[$k\]"]} {
    fail "chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
  }
  if {[regexp {[./]stage1(\\?\[\d+\\?\])?($|\$|[./])} $ends]} {
    fail "chain $k ends on the synchronizer stage $ends"
  }
  if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    puts "Checks: warning, chain $k has $length flops, over $::env(SCAN_CHAIN_LIMIT)"
  }
  puts "Checks: chain $k, $length flops, [llength $clocks] leaf clock nets, ends at $ends"
}

# Utilization as the outline counts it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Checks: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Timing at the slow corner on placement parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_checks -path_group $name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3 -no_line_splits
  set lines [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $lines \n] {
    if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(\s+\(\w+\))?\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts [format "Checks: setup %-10s WNS %8s ns  TNS %10.3f ns  %d failing endpoints" $name \
    [expr {$worst eq "" ? "none" : $worst}] $total $failing]
}
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 3 > $::env(CI_DIR)/setup_paths.rpt
report_tns
report_worst_slack

# Layout and netlist for the sign-off command and the equivalence check
write_def $::env(CI_DIR)/tokay_rpo_placed.def
write_verilog $::env(CI_DIR)/tokay_rpo_placed.v

if {[llength $failures] > 0} {
  puts "Checks: failed, [llength $failures] faults"
} else {
  puts "Checks: passed"
}

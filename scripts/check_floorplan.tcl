# Floorplan and scan targets on a placed design: openroad -exit scripts/check_floorplan.tcl
# Inputs by environment: DEF_FILE (default the flow's placed DEF), FLOW_CONFIG (default flow/config.mk)

set def_file build/flow/ci/tokay_rpo_placed.def
if {[info exists ::env(DEF_FILE)]} {
    set def_file $::env(DEF_FILE)
}
set flow_config flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}

# Targets of the specification
set utilization_target 56.0
set utilization_tolerance 1.0
# An ECO adds cells to the frozen outline, so its layout may stand this far above the band
set utilization_allowance [expr {[info exists ::env(UTILIZATION_ALLOWANCE)] ? $::env(UTILIZATION_ALLOWANCE) : 0.0}]
set channel_width 50.0
set east_lane 40.0
set top_signal_layer Metal5
set supply_layer TopMetal1
set chain_count 8
set core_chain_count 6
set chain_limit 903
# A metal-only ECO that uses spare flops adds them to the shortest core chains
set chain_allowance [expr {[info exists ::env(CHAIN_ALLOWANCE)] ? $::env(CHAIN_ALLOWANCE) : 0}]
set pin_edges {
    west  {cmd_* ring_* clk_ring rst_ring_n}
    south {servo_* disp_* fmt_* scan_* test_mode clk_core clk_scan rst_core_n}
    east  {link_* clk_link rst_link_n}
}

# Open items: a row 'check_floorplan  NAME: reason' in signoff/pending keeps check NAME
# printed as failing but lets the run pass, as the sign-off command treats its own rows.
set open_items {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^check_floorplan\s+([a-z_]+):} $line -> item]} {
            lappend open_items $item
        }
    }
    close $handle
}

set failures 0
set open_failures 0
proc report {name passed detail} {
    global failures open_failures open_items
    if {$passed} {
        puts "PASS $name: $detail"
    } elseif {$name in $open_items} {
        puts "FAIL $name: $detail (open, listed in signoff/pending)"
        incr open_failures
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Flow settings
set settings {}
set config [open $flow_config]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return "unset"
}

proc layer_number {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
report utilization_setting [expr {[setting CORE_UTILIZATION_TARGET] eq $utilization_target || [setting CORE_UTILIZATION_TARGET] == $utilization_target}] \
    "CORE_UTILIZATION_TARGET is [setting CORE_UTILIZATION_TARGET], target $utilization_target"
report utilization [expr {$utilization >= $utilization_target - $utilization_tolerance
        && $utilization <= $utilization_target + $utilization_tolerance + $utilization_allowance}] \
    [format "%.1f%% of a %.0f x %.0f um core, target %.0f%% within %.1f points, %.1f more for an ECO" \
        $utilization [microns [$core dx]] [microns [$core dy]] $utilization_target $utilization_tolerance \
        $utilization_allowance]

# Macro orientation and place
set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
report macro_orientation [expr {[llength $macros] == 9 && ![llength $bad]}] \
    "[llength $macros] macros, [expr {[llength $bad] ? "not R0 or MX: [join $bad {, }]" : "all R0 or MX"}]"

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad [$inst getName]
    }
}
report macro_inside_core [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "outside the core or not fixed: [join $bad {, }]" : "all fixed inside the core"}]

# Bank column
# The banks stand in one column with a routing lane between them and the east edge, and the
# narrower FIFO macros are flush with the banks' west edge, so that their pocket faces the
# link pins. The pairs face a shared channel: the lower one mirrored (pins north), the upper
# one upright (pins south).
set column {}
foreach inst $macros {
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] || [string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
        lappend column [list [[$inst getBBox] yMin] $inst]
    }
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
set bad {}
set bank_x0 {}
set bank_x1 {}
foreach inst $column {
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        lappend bank_x0 [[$inst getBBox] xMin]
        lappend bank_x1 [[$inst getBBox] xMax]
    }
}
set bank_x0 [lsort -unique -integer $bank_x0]
set bank_x1 [lsort -unique -integer $bank_x1]
if {[llength $bank_x0] != 1 || [llength $bank_x1] != 1} {
    lappend bad "banks not in one column"
} else {
    set lane [microns [expr {[$core xMax] - $bank_x1}]]
    if {abs($lane - $east_lane) > 0.5} {
        lappend bad [format "east lane %.2f um, %.1f um expected" $lane $east_lane]
    }
    foreach inst $column {
        if {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]] && [[$inst getBBox] xMin] != $bank_x0} {
            lappend bad "[$inst getName] not flush with the banks' west edge"
        }
    }
}
set order [lmap inst $column {expr {[string match *2P* [[$inst getMaster] getName]] ? "fifo" : "bank"}}]
if {$order ne {bank bank bank bank fifo fifo bank bank}} {
    lappend bad "south to north: $order"
}
foreach {lower upper} $column {
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || $gap < $channel_width} {
        lappend bad [format "%s %s and %s %s with a %.1f um channel" [$lower getName] [$lower getOrient] [$upper getName] [$upper getOrient] $gap]
    }
}
report bank_column [expr {[llength $column] == 8 && ![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : "[llength $column] macros in four facing pairs, $east_lane um lane east of the banks, FIFO pair flush west"}]

set bad {}
foreach inst $macros {
    if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]] && [$inst getOrient] ne "MX"} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
report descriptor_memory [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "pins not facing north: [join $bad {, }]" : "pins facing north"}]

# Keep-outs
# Every macro needs a halo or a hard placement blockage reaching past it, and every bank pair's
# channel mouth a soft blockage.
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set kept [expr {[$inst getHalo] ne "NULL"}]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax] \
            && ([$area xMin] < [$box xMin] || [$area yMin] < [$box yMin] || [$area xMax] > [$box xMax] || [$area yMax] > [$box yMax])} {
            set kept 1
        }
    }
    if {!$kept} {
        lappend bad [$inst getName]
    }
}
foreach {lower upper} $column {
    if {[string match *2P* [[$lower getMaster] getName]]} {
        continue
    }
    set mouth_bottom [[$lower getBBox] yMax]
    set mouth_top [[$upper getBBox] yMin]
    set mouth_x [[$lower getBBox] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $mouth_x && [$area xMax] > $mouth_x && [$area yMin] < $mouth_top && [$area yMax] > $mouth_bottom} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bad "channel mouth above [$lower getName]"
    }
}
report keep_outs [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "missing: [join $bad {, }]" : "a halo or blockage at every macro, soft blockages at the three bank channels"}]

# Pin edges
set die [$block getDieArea]
set bad {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected none
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set box [$bterm getBBox]
    set edge inside
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    }
    if {$edge ne $expected} {
        lappend bad "$name on $edge, not $expected"
    } else {
        incr placed
    }
}
report pin_edges [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 9] {, }]" : "$placed signal pins on their edges"}]

# Routing layers
set top_level [layer_number $top_signal_layer]
set bad {}
if {[layer_number [setting MAX_ROUTING_LAYER]] < 1 || [layer_number [setting MAX_ROUTING_LAYER]] > $top_level} {
    lappend bad "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend bad "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            } elseif {$level > $top_level} {
                lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_top [layer_number $supply_layer]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
                    lappend bad "supply wire of [$net getName] on [$layer getName]"
                }
            }
        }
    }
}

# Signal wires, read from the DEF's NETS section, because Tcl gets no shapes of a wire
set handle [open $def_file]
set in_nets 0
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {(?:ROUTED|NEW)\s+(\w+)} $line -> layer_name] && [layer_number $layer_name] > $top_level} {
        lappend bad "signal wire on $layer_name"
    }
}
close $handle
report routing_layers [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange [lsort -unique $bad] 0 9] {, }]" : "signals up to $top_signal_layer, supply pins on $supply_layer"}]

# Scan settings
set chains_core [setting SCAN_CHAINS_CORE]
set chains_setting [expr {[string is integer -strict $chains_core] ? $chains_core + 2 : "unset"}]
report scan_settings [expr {$chains_setting eq $chain_count && [string is integer -strict [setting SCAN_CHAIN_LIMIT]] && [setting SCAN_CHAIN_LIMIT] <= $chain_limit}] \
    "SCAN_CHAINS_CORE [setting SCAN_CHAINS_CORE] with one link and one ring chain, SCAN_CHAIN_LIMIT [setting SCAN_CHAIN_LIMIT]"

# Scan chains
# A chain is followed from scan_in through buffers and each flop's Q to the next scan input,
# until it reaches scan_out.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# Repair may put an inverter pair on a scan path, so inverters are followed too, and a link
# reached through an odd number of them is reported as inverted.
proc next_links {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
                set next [expr {[is_inverter $inst] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $next]
                    }
                }
            }
        }
    }
    return $found
}

# Clock domain: the controller or port that a clock pin traces back to
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
        if {[regexp {^(u_occ_core|u_occ_link)[./]u_mux} [$driver getName] -> controller]} {
            return $controller
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

proc first_stage {inst} {
    return [regexp {(^|[./])u_[a-z_]*sync[./]stage1} [$inst getName]]
}

set chain_reports {}
set core_lengths {}
set bad_chains {}
set synchronizer_ends {}
set synchronizer_loads {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad_chains "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set domains {}
    set end ""
    set visited {}
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            set end "[llength $links] successors after [expr {[llength $flops] ? [[lindex $flops end] getName] : "the port"}]"
            break
        }
        lassign [lindex $links 0] kind target inverted
        if {$inverted} {
            set end "an odd number of inverters before [expr {$kind eq "port" ? $target : [$target getName]}]"
            break
        }
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $visited [$target getName]]} {
            set end "a loop at [$target getName]"
            break
        }
        dict set visited [$target getName] 1
        lappend flops $target
        dict set domains [clock_domain $target] 1
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "an open Q at [$target getName]"
            break
        }
    }
    set length [llength $flops]
    set domain_list [dict keys $domains]
    if {$index < $core_chain_count} {
        lappend core_lengths $length
    }
    lappend chain_reports "$index: $length [join $domain_list /]"
    if {$end ne "scan_out\[$index\]"} {
        lappend bad_chains "chain $index ends at $end"
    }
    if {[llength $domain_list] != 1 || "none" in $domain_list} {
        lappend bad_chains "chain $index spans [join $domain_list {, }]"
    }
    if {$length == 0 || $length > $chain_limit + $chain_allowance} {
        lappend bad_chains "chain $index has $length flops"
    }
    if {$length && [first_stage [lindex $flops end]]} {
        lappend synchronizer_ends "chain $index ends on [[lindex $flops end] getName]"
    }
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set stage2 [string map {stage1 stage2} [$flop getName]]
        if {[first_stage $flop] && [$next getName] ne $stage2} {
            lappend synchronizer_loads "chain $index goes from [$flop getName] to [$next getName]"
        }
    }
}
# The six core chains are balanced to within one flop
if {[llength $core_lengths] == $core_chain_count} {
    set core_sorted [lsort -integer $core_lengths]
    if {[lindex $core_sorted end] - [lindex $core_sorted 0] > 1} {
        lappend bad_chains "core chains range from [lindex $core_sorted 0] to [lindex $core_sorted end] flops"
    }
}
report scan_chains [expr {![llength $bad_chains]}] \
    [expr {[llength $bad_chains] ? [join $bad_chains {; }] : "$chain_count chains, single-domain, at most [expr {$chain_limit + $chain_allowance}] flops, core chains within one flop ([join $chain_reports {, }])"}]
report scan_synchronizers [expr {![llength $synchronizer_ends]}] \
    [expr {[llength $synchronizer_ends] ? [join $synchronizer_ends {; }] : "no chain ends on a synchronizer's first stage"}]

# A first stage that feeds the next chain flop loads its output with a second pin. The scan
# input is idle outside shift, so this is only noted.
if {[llength $synchronizer_loads]} {
    puts "NOTE scan_synchronizers: [llength $synchronizer_loads] first stages also drive another chain flop: [join [lrange $synchronizer_loads 0 4] {; }]"
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
if {$open_failures} {
    puts "Floorplan check: open, $open_failures listed failures"
    exit 0
}
puts "Floorplan check: passed"
exit 0

# Floorplan and scan targets of the compact derivative: openroad -exit scripts/check_floorplan_compact.tcl
# Inputs by environment: DEF_FILE (default the derivative's final DEF), FLOW_CONFIG (default flow/compact/config.mk)

set def_file build/compact/results/ihp-sg13g2/tokay_rpo/compact/6_final.def
if {[info exists ::env(DEF_FILE)]} {
    set def_file $::env(DEF_FILE)
}
set flow_config flow/compact/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}

# Targets of the specification
set die_area_limit 2760000.0
set utilization_target 72.0
set utilization_tolerance 1.5
set macro_count 9
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set desc_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_channel 50.0
set fifo_channel 80.0
set spine_width 200.0
set band_floor 5.0
set desc_pin_halo 2.0
set east_pin_margin 12.0
set mux_region read_mux
set mux_flops 64
set spare_group_count 35
set spare_mix {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1
    sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_regions {band 28 spine 5 pocket 1 fifo_channel 1}
set top_signal_layer Metal5
set supply_layer TopMetal1
set chain_count 8
set core_chain_count 6
set chain_limit 904
set pin_edges {
    west  {cmd_* ring_* clk_ring rst_ring_n}
    south {servo_* disp_* fmt_* scan_* test_mode clk_core clk_scan rst_core_n}
    east  {link_* clk_link rst_link_n}
}

# Open items: a row 'check_floorplan_compact  NAME: reason' in signoff/pending keeps check
# NAME printed as failing but lets the run pass, as the sign-off command treats its own rows.
set open_items {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^check_floorplan_compact\s+([a-z_]+):} $line -> item]} {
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

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {box x0 y0 x1 y1} {
    return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}

proc overlap {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Views
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {[info exists ::env(SRAM_DIR)]} {
    set sram $::env(SRAM_DIR)
} else {
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $bank_master $fifo_master $desc_master] {
    read_lef $sram/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Flow settings
# The derivative's file includes the block's, so an include is read where it stands and
# the lines after it override what it set. DESIGN_CONFIG is the file that holds the include.
set settings {}
proc read_settings {path} {
    global settings
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set folder [file dirname $path]
    foreach line $lines {
        if {[regexp {^\s*-?include\s+(.*?)\s*$} $line -> included]} {
            set included [string map [list {$(dir $(DESIGN_CONFIG))} $folder/] $included]
            if {[string first {$(} $included] >= 0 || ![file exists $included]} {
                error "Settings: cannot follow '[string trim $line]' in $path"
            }
            read_settings $included
        } elseif {[regexp {^\s*export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$} $line -> key kind value]} {
            if {$kind ne "?" || ![dict exists $settings $key]} {
                dict set settings $key $value
            }
        }
    }
}
read_settings $flow_config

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

# Outline
# The die's corners come from the DEF itself, since the database keeps only its bounding box.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_points {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*DIEAREA\s} $line]} {
        set die_points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $line]
        break
    }
}
close $handle
set die_xs [lsort -unique -integer [lmap point $die_points {lindex [string trim $point "()"] 0}]]
set die_ys [lsort -unique -integer [lmap point $die_points {lindex [string trim $point "()"] 1}]]
set rectangle [expr {[llength $die_points] in {2 4} && [llength $die_xs] == 2 && [llength $die_ys] == 2}]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set bad {}
if {!$rectangle} {
    lappend bad "die outline of [llength $die_points] points is not a rectangle"
}
if {$die_area > $die_area_limit} {
    lappend bad [format "die %.0f um2 over %.0f um2" $die_area $die_area_limit]
}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set wanted [setting $name]
    if {[llength $wanted] != 4 || ![string is double -strict [lindex $wanted 0]]} {
        lappend bad "$name is '$wanted' in the flow settings"
        continue
    }
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lmap value $wanted {dbu $value}] ne $actual} {
        lappend bad "[string tolower [lindex [split $name _] 0]] [box_text $box] is not $name $wanted"
    }
}
report outline [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : [format "rectangular die %.2f x %.2f um, %.0f um2 of at most %.0f, die and core as in the flow settings" \
        [microns [$die dx]] [microns [$die dy]] $die_area $die_area_limit]}]

# Utilization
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
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of a %.2f x %.2f um core (%.0f of %.0f um2), target %.1f%% within %.1f points" \
        $utilization [microns [$core dx]] [microns [$core dy]] $cell_area $core_area \
        $utilization_target $utilization_tolerance]

# Macro orientation and place
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        lappend bad "[$inst getName] not fixed"
    }
    if {![inside $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        lappend bad "[$inst getName] outside the core"
    }
}
report macro_orientation [expr {[llength $macros] == $macro_count && ![llength $bad]}] \
    "[llength $macros] macros of $macro_count, [expr {[llength $bad] ? [join $bad {, }] : "all R0 or MX, fixed inside the core"}]"

# Macro block
# Two columns over the south of the core with the spine between them: banks 0 to 3 flush
# west, and flush east the FIFO pair, banks 4 and 5 and the descriptor SRAM. In each pair
# the lower macro is mirrored (pins north) and faces the upright upper one across a channel.
proc find_macro {master unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set units [list u_bank0 $bank_master u_bank1 $bank_master u_bank2 $bank_master u_bank3 $bank_master \
    u_bank4 $bank_master u_bank5 $bank_master u_fifo_lo $fifo_master u_fifo_hi $fifo_master u_desc $desc_master]
set unit_inst {}
set missing {}
dict for {unit master} $units {
    set inst [find_macro $master $unit]
    if {$inst eq ""} {
        lappend missing "$unit ($master)"
    } else {
        dict set unit_inst $unit $inst
    }
}

proc unit_box {unit} {
    global unit_inst
    return [[dict get $unit_inst $unit] getBBox]
}

proc unit_orient {unit} {
    global unit_inst
    return [[dict get $unit_inst $unit] getOrient]
}

# Lower and upper macro of a pair, their orientations, their channel and their x-range
proc check_pair {lower upper channel} {
    set faults {}
    set lower_box [unit_box $lower]
    set upper_box [unit_box $upper]
    if {[unit_orient $lower] ne "MX" || [unit_orient $upper] ne "R0"} {
        lappend faults "$lower [unit_orient $lower] and $upper [unit_orient $upper], not MX and R0"
    }
    set gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {$gap < $channel} {
        lappend faults [format "%s above %s with a %.2f um channel, at least %.0f um" $upper $lower $gap $channel]
    }
    return $faults
}

set geometry 0
set bad {}
if {[llength $missing]} {
    lappend bad "not found: [join $missing {, }]"
} else {
    set geometry 1

    # West column
    foreach unit {u_bank0 u_bank1 u_bank2 u_bank3} {
        if {[[unit_box $unit] xMin] != [$core xMin]} {
            lappend bad "$unit not flush with the core's west edge"
        }
    }
    lappend bad {*}[check_pair u_bank0 u_bank1 $bank_channel]
    lappend bad {*}[check_pair u_bank2 u_bank3 $bank_channel]
    if {[[unit_box u_bank2] yMin] < [[unit_box u_bank1] yMax]} {
        lappend bad "u_bank2 not above u_bank1"
    }

    # East column
    foreach unit {u_bank4 u_bank5} {
        if {[[unit_box $unit] xMax] != [$core xMax]} {
            lappend bad "$unit not flush with the core's east edge"
        }
    }
    if {[[unit_box u_bank4] xMin] != [[unit_box u_bank5] xMin]} {
        lappend bad "u_bank4 and u_bank5 not in one column"
    }
    lappend bad {*}[check_pair u_fifo_lo u_fifo_hi $fifo_channel]
    lappend bad {*}[check_pair u_bank4 u_bank5 $bank_channel]
    foreach unit {u_fifo_lo u_fifo_hi} {
        if {[[unit_box $unit] xMin] != [[unit_box u_bank4] xMin]} {
            lappend bad "$unit not flush with the west edge of banks 4 and 5"
        }
    }
    if {[[unit_box u_bank4] yMin] < [[unit_box u_fifo_hi] yMax]} {
        lappend bad "the FIFO pair not below banks 4 and 5"
    }

    # Spine
    set spine_x0 0
    foreach unit {u_bank0 u_bank1 u_bank2 u_bank3} {
        set spine_x0 [expr {max($spine_x0, [[unit_box $unit] xMax])}]
    }
    set spine_x1 [$core xMax]
    foreach unit {u_fifo_lo u_fifo_hi u_bank4 u_bank5 u_desc} {
        set spine_x1 [expr {min($spine_x1, [[unit_box $unit] xMin])}]
    }
    set spine [microns [expr {$spine_x1 - $spine_x0}]]
    if {$spine < $spine_width} {
        lappend bad [format "spine %.2f um wide, at least %.0f um" $spine $spine_width]
    }

    # Descriptor SRAM on top of the east column, below the scheduler band's floor
    set west_top [[unit_box u_bank3] yMax]
    set band_y0 [expr {$west_top + [dbu $band_floor]}]
    set desc_box [unit_box u_desc]
    if {[unit_orient u_desc] ne "MX"} {
        lappend bad "u_desc [unit_orient u_desc], pins not facing north"
    }
    if {[$desc_box yMin] < [[unit_box u_bank5] yMax] || [$desc_box xMin] < [[unit_box u_bank5] xMin] || [$desc_box xMax] > [[unit_box u_bank5] xMax]} {
        lappend bad "u_desc not on top of the east column"
    }
    if {[$desc_box yMax] + [dbu $desc_pin_halo] > $band_y0} {
        lappend bad [format "u_desc reaches %.2f um, its pin keep-out above the band's floor at %.2f um" \
            [microns [$desc_box yMax]] [microns $band_y0]]
    }

    set fifo_channel_y0 [[unit_box u_fifo_lo] yMax]
    set fifo_channel_y1 [[unit_box u_fifo_hi] yMin]
}
report macro_block [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : [format "banks 0 to 3 west, FIFO pair, banks 4 and 5 and descriptor SRAM east, facing pairs, spine %.2f um, band from y %.2f um" \
        $spine [microns $band_y0]]}]

# Keep-outs
# Every macro needs a halo or a hard placement blockage reaching past it, and every bank
# pair's channel mouth on the spine a soft blockage.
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
        lappend bad "no keep-out at [$inst getName]"
    }
}
if {$geometry} {
    foreach {lower upper side} {u_bank0 u_bank1 xMax u_bank2 u_bank3 xMax u_bank4 u_bank5 xMin} {
        set mouth_x [[unit_box $lower] $side]
        set mouth_y0 [[unit_box $lower] yMax]
        set mouth_y1 [[unit_box $upper] yMin]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area xMin] <= $mouth_x && [$area xMax] >= $mouth_x && [$area yMin] < $mouth_y1 && [$area yMax] > $mouth_y0} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend bad "no soft blockage at the mouth of the channel above $lower"
        }
    }

    set group [$block findGroup $mux_region]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        lappend bad "no region $mux_region"
    } else {
        set boxes [[$group getRegion] getBoundaries]
        set in_spine 1
        set fifo_height 0
        foreach box $boxes {
            if {![inside $box $spine_x0 [$core yMin] $spine_x1 $band_y0]} {
                set in_spine 0
            }
            if {[$box yMin] < $fifo_channel_y1 && [$box yMax] > $fifo_channel_y0} {
                set fifo_height 1
            }
        }
        if {![llength $boxes] || !$in_spine} {
            lappend bad "region $mux_region [join [lmap box $boxes {box_text $box}] { }] not inside the spine"
        }
        if {!$fifo_height} {
            lappend bad "region $mux_region does not reach the FIFO channel's height"
        }
        set members 0
        set astray {}
        foreach inst [$group getInsts] {
            if {![string match u_stage.read_data* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                continue
            }
            incr members
            set held 0
            foreach box $boxes {
                if {[inside [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    set held 1
                }
            }
            if {![$inst isPlaced] || !$held} {
                lappend astray [$inst getName]
            }
        }
        if {$members != $mux_flops} {
            lappend bad "region $mux_region holds $members read_data flops, $mux_flops expected"
        }
        if {[llength $astray]} {
            lappend bad "[llength $astray] read_data flops outside region $mux_region: [join [lrange $astray 0 4] {, }]"
        }
    }
}
report keep_outs [expr {$geometry && ![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : [expr {$geometry ? "a halo or blockage at every macro, soft blockages at the three bank channel mouths, $mux_flops read_data flops in region $mux_region" : "macros not found"}]}]

# Spare groups
# Logic regions as the spare groups see them, from the macros: the band above both columns,
# the spine, the link pocket east of the FIFO pair and the FIFO channel. The spine and the
# pocket keep a macro halo clear, and the channel a pin keep-out at each macro.
set spare_members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_members $group $inst
    }
}
set bad {}
set counts {}
if {$geometry} {
    set halo [dbu $band_floor]
    set pin_halo [dbu $desc_pin_halo]
    set fifo_box [unit_box u_fifo_lo]
    set region_boxes [list \
        band [list [$core xMin] $band_y0 [$core xMax] [$core yMax]] \
        spine [list [expr {$spine_x0 + $halo}] [$core yMin] [expr {$spine_x1 - $halo}] $west_top] \
        pocket [list [expr {[$fifo_box xMax] + $halo}] [$core yMin] [$core xMax] [[unit_box u_fifo_hi] yMax]] \
        fifo_channel [list [$fifo_box xMin] [expr {$fifo_channel_y0 + $pin_halo}] [$fifo_box xMax] [expr {$fifo_channel_y1 - $pin_halo}]]]
}
set wanted_mix [lsort [concat sg13g2_tielo sg13g2_tiehi $spare_mix]]
dict for {group members} $spare_members {
    set mix [lsort [lmap inst $members {[$inst getMaster] getName}]]
    set low [$block findInst spare_${group}_tie_low]
    set high [$block findInst spare_${group}_tie_high]
    if {$mix ne $wanted_mix || $low eq "NULL" || [[$low getMaster] getName] ne "sg13g2_tielo"
            || $high eq "NULL" || [[$high getMaster] getName] ne "sg13g2_tiehi"} {
        lappend bad "group $group of [llength $members] cells is not the mix with its two ties"
    }
    set x0 {}
    foreach inst $members {
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend bad "[$inst getName] not fixed"
        }
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[overlap $box [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]} {
                lappend bad "[$inst getName] over [$macro getName]"
            }
        }
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$geometry} {
        set home none
        dict for {region area} $region_boxes {
            lassign $area a0 b0 a1 b1
            if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
                set home $region
                break
            }
        }
        dict incr counts $home
    }
}
if {[dict size $spare_members] != $spare_group_count} {
    lappend bad "[dict size $spare_members] groups, $spare_group_count expected"
}
if {$geometry} {
    set found {}
    dict for {region wanted} $spare_regions {
        set count [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
        lappend found "$region $count"
        if {$count != $wanted} {
            lappend bad "$count groups in the $region, $wanted expected"
        }
    }
    if {[dict exists $counts none]} {
        lappend bad "[dict get $counts none] groups in no logic region"
    }
} else {
    lappend bad "regions unknown, macros not found"
}
report spares [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 9] {; }]" : "[dict size $spare_members] groups of [llength $wanted_mix] fixed cells clear of the macros ([join $found {, }])"}]

# Pin edges
# South pins stand at the foot of the spine, east pins at the mouth of the FIFO channel and
# west pins on the scheduler band. A pin is taken at its centre, as the pin placer's
# regions take it, so its shape may reach a fraction of a micron past the range.
set bad {}
set placed 0
if {$geometry} {
    set pin_ranges [list \
        south [list $spine_x0 $spine_x1 "the spine's foot"] \
        east [list [expr {$fifo_channel_y0 - [dbu $east_pin_margin]}] [expr {$fifo_channel_y1 + [dbu $east_pin_margin]}] "the FIFO channel's mouth"] \
        west [list $band_y0 [$core yMax] "the scheduler band"]]
} else {
    lappend bad "ranges unknown, macros not found"
}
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
        continue
    }
    if {$geometry && [dict exists $pin_ranges $edge]} {
        lassign [dict get $pin_ranges $edge] low high place
        set position [expr {$edge eq "south" ? [$box xCenter] : [$box yCenter]}]
        if {$position < $low || $position > $high} {
            lappend bad [format "%s at %.2f um, outside %s (%.2f to %.2f)" $name [microns $position] $place [microns $low] [microns $high]]
            continue
        }
    }
    incr placed
}
report pin_edges [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 9] {, }]" : "$placed signal pins on their edges, south at the spine's foot, east at the FIFO channel, west on the band"}]

# The 125 MHz grade (specification, section 125 MHz grade): the ring node's register bus in
# its fence, and every signal pin where release 2.0's abstract has it. RING_BUS_FENCE gives
# the fence as "x0 y0 x1 y1" in um, FOOTPRINT_LEF the abstract; without them neither is
# checked.
if {[info exists ::env(RING_BUS_FENCE)]} {
    set bad {}
    lassign $::env(RING_BUS_FENCE) fence_x0 fence_y0 fence_x1 fence_y1
    set fence [list [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $fence_y1]]
    set group [$block findGroup ring_bus]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        lappend bad "no region ring_bus"
    } else {
        set boxes [[$group getRegion] getBoundaries]
        if {[llength $boxes] != 1 || [[lindex $boxes 0] xMin] != [lindex $fence 0] || [[lindex $boxes 0] yMin] != [lindex $fence 1]
            || [[lindex $boxes 0] xMax] != [lindex $fence 2] || [[lindex $boxes 0] yMax] != [lindex $fence 3]} {
            lappend bad "region ring_bus is [join [lmap box $boxes {box_text $box}] { }], not ($fence_x0 $fence_y0) ($fence_x1 $fence_y1)"
        }
    }
    set members 0
    set astray {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_ring\.(holding|bus_address|bus_write|bus_data)} [$inst getName]]
            || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        incr members
        if {![$inst isPlaced] || ![inside [$inst getBBox] {*}$fence]} {
            lappend astray [$inst getName]
        }
    }
    if {$members < 60} {
        lappend bad "$members ring bus flops, at least 60 expected"
    }
    if {[llength $astray]} {
        lappend bad "[llength $astray] ring bus flops outside the fence: [join [lrange $astray 0 4] {, }]"
    }
    report ring_bus_fence [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join $bad {; }] : "$members ring bus flops inside ($fence_x0 $fence_y0) ($fence_x1 $fence_y1) um"}]
}

if {[info exists ::env(FOOTPRINT_LEF)]} {
    set bad {}
    set wanted [dict create]
    set handle [open $::env(FOOTPRINT_LEF)]
    set pin ""
    set layer ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*PIN (\S+)} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend wanted $pin [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $handle
    set compared 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![dict exists $wanted $name]} {
            lappend bad "$name not in the abstract"
        } elseif {[lsort $shapes] ne [lsort [dict get $wanted $name]]} {
            lappend bad "$name at [lindex $shapes 0], abstract [lindex [dict get $wanted $name] 0]"
        }
        dict unset wanted $name
        incr compared
    }
    foreach name [dict keys $wanted] {
        if {$name ni {VDD VSS}} {
            lappend bad "$name of the abstract not in the layout"
        }
    }
    report footprint [expr {$compared > 0 && ![llength $bad]}] \
        [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 9] {; }]" : "$compared signal pins on the layers and shapes of [file tail $::env(FOOTPRINT_LEF)]"}]
}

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
report scan_settings [expr {$chains_setting eq $chain_count && $chains_core == $core_chain_count
        && [string is integer -strict [setting SCAN_CHAIN_LIMIT]] && [setting SCAN_CHAIN_LIMIT] <= $chain_limit}] \
    "SCAN_CHAINS_CORE [setting SCAN_CHAINS_CORE] with one link and one ring chain, SCAN_CHAIN_LIMIT [setting SCAN_CHAIN_LIMIT] of at most $chain_limit"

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
    if {$length == 0 || $length > $chain_limit} {
        lappend bad_chains "chain $index has $length flops"
    }
    set spares {}
    foreach flop $flops {
        if {[string match spare_* [$flop getName]]} {
            lappend spares [$flop getName]
        }
    }
    if {[llength $spares]} {
        lappend bad_chains "chain $index holds spare flops [join [lrange $spares 0 4] {, }]"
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
    [expr {[llength $bad_chains] ? [join $bad_chains {; }] : "$chain_count chains, single-domain, at most $chain_limit flops, core chains within one flop, no spare flop ([join $chain_reports {, }])"}]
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

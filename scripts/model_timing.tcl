# Port timing of the block at one corner, through its routed netlist or through its timing model

set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set work $::env(CHECK_DIR)
set suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]

# Port-level constraints
# Both views read the functional hand-off SDC without the statements that name inner pins or
# cells, or use a variable that such a statement set. The latency-free bounds on ports go too,
# because a model has no clock latency to leave out. Those ports are then timed against their
# clocks, as the chip sees them through the model.
proc port_level {text} {
    set kept {}
    set inner {}
    set statement ""
    foreach line [split $text \n] {
        append statement $line \n
        if {![info complete $statement]} {
            continue
        }
        set names [regexp -all -inline {\$(\w+)} $statement]
        set drop [regexp {get_pins|get_cells|set_max_delay .*-ignore_clock_latency} $statement]
        foreach {match name} $names {
            if {$name in $inner} {
                set drop 1
            }
        }
        if {$drop} {
            if {[regexp {^\s*set (\w+) } $statement -> name]} {
                lappend inner $name
            }
        } else {
            append kept $statement
        }
        set statement ""
    }
    return $kept
}

set file [open $::env(VIEWS_DIR)/tokay_rpo_func.sdc]
set text [port_level [read $file]]
close $file
set sdc $work/ports_func_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Design of the view
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[lindex $suffix 0].lib
if {$view eq "netlist"} {
    foreach macro $::env(MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_[lindex $suffix 1].lib
    }
    read_verilog $::env(VIEWS_DIR)/tokay_rpo.v
    link_design tokay_rpo
    read_spef $::env(VIEWS_DIR)/tokay_rpo_$corner.spef
} else {
    read_liberty $::env(MODEL_DIR)/tokay_rpo_$corner.lib

    # One model instance behind the block's own ports
    set file [open $::env(VIEWS_DIR)/tokay_rpo.v]
    set header ""
    set declarations {}
    while {[gets $file line] >= 0} {
        if {$header eq "" && ![string match "module tokay_rpo *" $line]} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend declarations [string trim $line]
        } elseif {[llength $declarations]} {
            break
        } else {
            append header $line
        }
    }
    close $file
    if {![regexp {^module tokay_rpo\s*\(([^)]*)\);} $header -> ports]} {
        error "no port list in tokay_rpo.v"
    }
    set ports [regexp -all -inline {[A-Za-z_]\w*} $ports]
    set wrapper "module tokay_rpo_model ([join $ports {, }]);\n"
    foreach declaration $declarations {
        append wrapper "  $declaration\n"
    }
    append wrapper "  tokay_rpo u_model ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);\nendmodule\n"
    set file [open $work/model_top.v w]
    puts -nonewline $file $wrapper
    close $file
    read_verilog $work/model_top.v
    link_design tokay_rpo_model
}

set tokay_rpo_corner $corner
read_sdc $sdc

# Figures
# An input gives the required arrival at its pin, late for setup and early for hold, and an
# output the arrival at its pin, each from the launching edge and for each clock that times
# it. A port that no clock times is written with none.
set out [open $::env(CHECK_OUT) w]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach port $ports {
    if {$port in $clocks} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set found 0
    foreach clock $clocks {
        foreach {side kind} {max setup min hold} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $object -to [get_clocks $clock] -path_delay $side]
                set point 0
                set time required
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -to $object -path_delay $side]
                set point end
                set time arrival
                set kind [dict get {max output_max min output_min} $side]
            }
            if {[llength $ends]} {
                set pin [lindex [get_property [lindex $ends 0] points] $point]
                puts $out [list $port $kind $clock [format %.4f [get_property $pin $time]]]
                incr found
            }
        }
    }
    if {!$found} {
        puts $out [list $port none - -]
    }
}

# Pins of the view, to find a port that the other view lacks
if {$view eq "netlist"} {
    set pins $ports
} else {
    set pins [lsort -dictionary [lmap pin [get_pins u_model/*] { string range [get_full_name $pin] 8 end }]]
}
puts $out [list pins [llength $pins] [join $pins ,] -]
puts $out [list end - - -]
close $out

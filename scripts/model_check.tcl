# Timing models against the routed netlist: every port figure at every corner, within the tolerance

set folder [lindex $argv 0]
set corners {slow typ fast}

# Tolerance
# The views differ by the model's table interpolation, a few ps at the port slews and the
# 15 fF load, and by the port drivers. A driver sees the model's pin as one lumped capacitance
# and the netlist's pin behind the resistance of its wire. At the clk_link pin (0.12 pF) the
# sg13g2_buf_8 takes 74 ps at the slow corner to charge the whole pin, and the wire hides
# about a third of that from it in the netlist, which moves every arc of clk_link and, on a
# smaller pin, clk_ring by some 20 ps.
set tolerance 0.025

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}

# Figures of one view: {port kind clock} to ns, ports without a figure, and pins
proc load {path} {
    if {[catch {open $path} file]} {
        fail "$path: not written"
        return {}
    }
    set figures {}
    set unclocked {}
    set pins {}
    set complete 0
    foreach line [split [read $file] \n] {
        if {$line eq ""} {
            continue
        }
        if {[catch {lassign $line port kind clock value}] || [llength $line] != 4} {
            fail "$path: unreadable line: $line"
            continue
        }
        if {$port eq "end"} {
            set complete 1
        } elseif {$port eq "pins"} {
            set pins [split $clock ,]
        } elseif {$kind eq "none"} {
            lappend unclocked $port
        } elseif {[string is double -strict $value]} {
            dict set figures [list $port $kind $clock] $value
        } else {
            fail "$path: no number in: $line"
        }
    }
    close $file
    if {!$complete} {
        fail "$path: cut off before its end line"
    }
    return [list $figures $unclocked $pins]
}

# Ports that the constraints hold constant
proc constant_ports {path} {
    set ports {}
    if {[catch {open $path} file]} {
        fail "$path: not written"
        return {}
    }
    foreach {match names} [regexp -all -inline -line {^\s*set_case_analysis \S+ \[get_ports \{?([^\]\}]*)\}?\]} [read $file]] {
        lappend ports {*}$names
    }
    close $file
    return $ports
}

set compared 0
foreach corner $corners {
    lassign [load $folder/${corner}_netlist.txt] netlist unclocked pins
    lassign [load $folder/${corner}_model.txt] model model_unclocked model_pins
    set constant [constant_ports $folder/ports_func_$corner.sdc]

    # Ports and figures present in both views
    foreach pin $pins {
        if {$pin ni $model_pins} {
            fail "$corner: port $pin has no pin in the model"
        }
    }
    foreach pin $model_pins {
        if {$pin ni $pins} {
            fail "$corner: model pin $pin is no port of the netlist"
        }
    }
    foreach port [lsort -unique [concat $unclocked $model_unclocked]] {
        if {$port ni $constant} {
            fail "$corner: port $port has no figure and is not held constant"
        } elseif {$port ni $unclocked || $port ni $model_unclocked} {
            fail "$corner: constant port $port is timed in one view only"
        }
    }
    dict for {key value} $netlist {
        if {![dict exists $model $key]} {
            fail "$corner: the model has no arc for [join $key { }]"
        }
    }
    dict for {key value} $model {
        if {![dict exists $netlist $key]} {
            fail "$corner: the model has an arc for [join $key { }] that the netlist lacks"
        }
    }

    # Differences, grouped by bus
    set groups {}
    set worst {0 {}}
    dict for {key value} $netlist {
        if {![dict exists $model $key]} {
            continue
        }
        lassign $key port kind clock
        set difference [expr {[dict get $model $key] - $value}]
        incr compared
        if {abs($difference) > $tolerance} {
            fail [format "%s: %s %s %s differs by %+.1f ps (netlist %.4f, model %.4f ns)" \
                $corner $port $kind $clock [expr {$difference * 1000}] $value [dict get $model $key]]
        }
        if {abs($difference) >= abs([lindex $worst 0])} {
            set worst [list $difference $key]
        }
        dict lappend groups [list [regsub {\[\d+\]$} $port {[*]}] $kind $clock] [list $difference $value [dict get $model $key]]
    }

    # Table
    puts ""
    puts "Model check, $corner corner (ns, largest difference of each group)"
    puts [format "%-22s %-11s %-9s %5s %9s %9s %10s" Port Figure Clock Bits Netlist Model Difference]
    foreach group [lsort -dictionary -index 0 [dict keys $groups]] {
        set rows [dict get $groups $group]
        set largest [lindex $rows 0]
        foreach row $rows {
            if {abs([lindex $row 0]) > abs([lindex $largest 0])} {
                set largest $row
            }
        }
        lassign $largest difference value other
        puts [format "%-22s %-11s %-9s %5d %9.4f %9.4f %+10.4f" {*}$group [llength $rows] $value $other $difference]
    }
    if {[llength $constant]} {
        puts "Held constant, no figure: [join $constant {, }]"
    }
    puts [format "%s: %d figures, largest difference %+.1f ps at %s" $corner [dict size $netlist] \
        [expr {[lindex $worst 0] * 1000}] [join [lindex $worst 1] { }]]
}

# Verdict
puts ""
if {[llength $failures]} {
    foreach failure [lrange $failures 0 29] {
        puts $failure
    }
    if {[llength $failures] > 30} {
        puts "and [expr {[llength $failures] - 30}] more"
    }
    puts [format "Model check: FAIL, %d %s against a tolerance of %.0f ps" [llength $failures] \
        [expr {[llength $failures] == 1 ? "finding" : "findings"}] [expr {$tolerance * 1000}]]
    exit 1
}
puts [format "Model check: PASS, %d figures at %s within %.0f ps" $compared [join $corners {, }] [expr {$tolerance * 1000}]]

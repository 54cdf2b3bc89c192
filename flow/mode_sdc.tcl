# Stand-alone constraints of one mode, expanded from constraints/ with the measured clock arrival

set mode $::env(MODE)
set corners {slow typ fast}

# Measured arrival
foreach corner $corners {
    set file [open $::env(ARRIVAL_DIR)/arrival_${mode}_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line clock early late
        dict set arrival $corner early $clock $early
        dict set arrival $corner late $clock $late
    }
    close $file
}

# Sources inlined
# Every line is kept as written, comments too, so that each exception keeps its reason. The
# sign-off helper is left out, and the clocks are propagated once they exist.
proc inline {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {![regexp {^\s*source\s+(\S+)\s*$} $line -> source]} {
            lappend lines $line
            continue
        }
        if {$source eq "/opt/signoff/sdc.tcl"} {
            continue
        }
        if {![string match constraints/*.sdc $source]} {
            error "$path sources $source, which is not a constraints file"
        }
        lappend lines "" {*}[inline $source] ""
        if {[file tail $source] eq "clocks.sdc"} {
            lappend lines "# Routed clock trees" "set_propagated_clock \[all_clocks\]" ""
        }
    }
    return $lines
}

set lines [inline $::env(MODE_SDC)]

# Port names of get_ports, literally or through a variable set from it
proc port_patterns {objects} {
    global port_variables
    if {[regexp {^\$(\w+)$} $objects -> name] && [dict exists $port_variables $name]} {
        return [dict get $port_variables $name]
    }
    if {[regexp {^\[get_ports (\{[^\}]*\}|\S+)\]$} $objects -> patterns]} {
        return [string trim $patterns "{}"]
    }
    return {}
}

set port_variables {}
foreach line $lines {
    if {[regexp {^\s*set (\w+) (\[get_ports .*\])\s*$} $line -> name objects]} {
        dict set port_variables $name [port_patterns $objects]
    }
}

# Ports under a latency-free bound
# set_max_delay -ignore_clock_latency leaves the clock arrival out of its paths, so such a
# port keeps its -max delay as written.
set bounded {from {} to {}}
foreach line $lines {
    if {![regexp {^\s*set_max_delay .*-ignore_clock_latency} $line]} {
        continue
    }
    foreach side {from to} {
        set pattern [format {\s-%s (\$\w+|\[get_ports (?:\{[^\}]*\}|\S+)\])} $side]
        if {[regexp $pattern $line -> objects]} {
            dict lappend bounded $side {*}[port_patterns $objects]
        }
    }
}

proc is_bounded {side patterns} {
    global bounded
    set found 0
    foreach pattern $patterns {
        foreach bound [dict get $bounded $side] {
            if {[string match [string map {\[ \\\[ \] \\\]} $bound] $pattern]} {
                incr found
                break
            }
        }
    }
    if {$found && $found != [llength $patterns]} {
        error "only some of $patterns are bounded by set_max_delay -$side"
    }
    return [expr {$found > 0}]
}

# Clock arrival into the port delays
# Each at_mean_arrival becomes its plain clock, and each port delay against it takes the
# measured arrival. A line that uses the helper in another way stops the expansion.
set reference {}
set body {}
foreach line $lines {
    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent name clock]} {
        dict set reference $name $clock
        lappend body "${indent}set $name \[list -clock $clock\]"
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        error "the helper is still needed here: $line"
    }
    if {![regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $line -> indent command name rest]} {
        lappend body $line
        continue
    }
    if {![dict exists $reference $name]} {
        error "$name does not come from at_mean_arrival: $line"
    }
    if {![regexp {^(?:-(max|min) )?(-?[0-9.]+) (\S.*)$} $rest -> only delay objects]} {
        error "no delay to add the clock arrival to: $line"
    }
    set patterns [port_patterns $objects]
    if {![llength $patterns]} {
        error "ports not found in $objects: $line"
    }
    set clock [dict get $reference $name]
    foreach side [expr {$only eq "" ? {max min} : $only}] {
        if {$command eq "set_input_delay"} {
            set which [expr {$side eq "max" ? "late" : "early"}]
            set sign +
            set bound from
        } else {
            set which [expr {$side eq "max" ? "early" : "late"}]
            set sign -
            set bound to
        }
        if {$side eq "max" && [is_bounded $bound $patterns]} {
            lappend body "${indent}$command {*}\$$name -$side $delay $objects"
        } else {
            lappend body "${indent}$command {*}\$$name -$side \[expr {$delay $sign \$${which}_arrival($clock)}\] $objects"
        }
    }
}

# Header and arrival table
set header [list \
    "# Tokay-RPO constraints of the $mode mode, stand-alone" \
    "# Generated by make views from $::env(MODE_SDC) and the routed layout. Edit those, not this file." \
    "" \
    "# Clock arrival at the registers, ns" \
    "# Port delays count from the register nearest each clock's mean arrival, measured on the" \
    "# routed layout in this mode with each corner's own extraction, derates and drivers. An" \
    "# input adds the late arrival to its -max and the early one to its -min. An output takes" \
    "# the early one off its -max and the late one off its -min. A port whose paths have a" \
    "# set_max_delay -ignore_clock_latency keeps its -max as written, since that bound leaves" \
    "# the clock arrival out. Set tokay_rpo_corner to typ or fast before this file is read to" \
    "# time those corners." \
    "if {!\[info exists tokay_rpo_corner\]} \{" \
    "    set tokay_rpo_corner slow" \
    "\}" \
    "switch -- \$tokay_rpo_corner \{"]
foreach corner $corners {
    lappend header "    $corner \{"
    foreach which {early late} {
        set pairs {}
        dict for {clock time} [dict get $arrival $corner $which] {
            lappend pairs $clock $time
        }
        lappend header "        array set ${which}_arrival \{$pairs\}"
    }
    lappend header "    \}"
}
lappend header \
    "    default \{" \
    "        error \"tokay_rpo_corner is \$tokay_rpo_corner, not one of $corners\"" \
    "    \}" \
    "\}"

# Blank lines between sections, never two in a row
set text [join [concat $header [list ""] $body] \n]
regsub -all {\n{3,}} $text "\n\n" text
set file [open $::env(SDC_OUT) w]
puts $file [string trim $text \n]
close $file

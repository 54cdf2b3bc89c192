# Clock insertion delay and skew per sink group, from the block pin through the controllers
# Inputs by environment: LEF_FILES, LIB_FILES, DEF_FILE, SDC_FILE, optional SPEF_FILE, REPORT_FILE,
# INSERTION_LIMIT_NS (2.7), SKEW_LIMIT_NS (0.6), CLOCKS (clk_core clk_link clk_ring)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics: extracted if given, else placement estimate
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
report_tns > /dev/null

set insertion_limit 2.7
if {[info exists ::env(INSERTION_LIMIT_NS)]} {
    set insertion_limit $::env(INSERTION_LIMIT_NS)
}
set skew_limit 0.6
if {[info exists ::env(SKEW_LIMIT_NS)]} {
    set skew_limit $::env(SKEW_LIMIT_NS)
}
set clock_names {clk_core clk_link clk_ring}
if {[info exists ::env(CLOCKS)]} {
    set clock_names $::env(CLOCKS)
}

# sinks by clock and group
set sinks [get_pins -hierarchical * -filter "is_register_clock==1"]
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match "RM_IHPSG13_*" $master]} {
        set group "sram"
    } else {
        set group "flop"
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        lappend arrivals($name,$group) [list $early $late [get_full_name $pin]]
        lappend arrivals($name,all) [list $early $late [get_full_name $pin]]
    }
}

set failures 0
set lines {}
lappend lines [format "%-10s %-5s %6s %9s %9s %9s %8s %s" clock group sinks min_ns max_ns skew_ns limit result]
foreach name $clock_names {
    if {![info exists arrivals($name,all)]} {
        lappend lines "$name: no sinks found"
        incr failures
        continue
    }
    foreach group {flop sram all} {
        if {![info exists arrivals($name,$group)]} {
            continue
        }
        set minimum 1e9
        set maximum -1e9
        set worst ""
        foreach entry $arrivals($name,$group) {
            lassign $entry early late pin
            if {$late < $minimum} {
                set minimum $late
            }
            if {$late > $maximum} {
                set maximum $late
                set worst $pin
            }
        }
        set skew [expr {$maximum - $minimum}]
        set result "pass"
        if {$maximum > $insertion_limit || ($group eq "all" && $skew > $skew_limit)} {
            set result "FAIL"
            incr failures
        }
        lappend lines [format "%-10s %-5s %6d %9.3f %9.3f %9.3f %8s %s (latest %s)" \
            $name $group [llength $arrivals($name,$group)] $minimum $maximum $skew "$insertion_limit/$skew_limit" $result $worst]
    }
}
lappend lines "parasitics: $parasitics; arrivals are late arrivals with the SDC's derates; skew is their spread over the group"

set report [join $lines "\n"]
puts $report
if {[info exists ::env(REPORT_FILE)]} {
    set handle [open $::env(REPORT_FILE) w]
    puts $handle $report
    close $handle
}
if {$failures > 0} {
    puts "CLOCK INSERTION FAIL: $failures"
    exit 1
}
puts "CLOCK INSERTION PASS"
exit 0

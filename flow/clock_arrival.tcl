# Clock arrival behind the port budgets, for one mode and corner of the routed layout

set corner $::env(VIEW_CORNER)
set suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_[lindex $suffix 1].lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/tokay_rpo_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Reference register of each clock
# The mode's port budgets count from the register that at_mean_arrival picks, nearest the
# clock's mean arrival. We keep the early and late arrival of its rising edge, and the SDC
# writer takes one of them for each side of a port delay. A clock that reaches no register
# in this mode gets 0, as the helper then gives the plain clock.
set arrival [open $::env(ARRIVAL_FILE) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] == 2} {
        puts $arrival "$clock 0.000 0.000 {}"
        continue
    }
    set pin [lindex $words 3]
    set rise [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e9}]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    puts $arrival [format "%s %.3f %.3f {%s}" $clock [expr {$early - $rise}] [expr {$late - $rise}] [get_full_name $pin]]
}
close $arrival

# Timing view of one corner, and the abstract, from the finished layout

set corner $::env(VIEW_CORNER)
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_[lindex $suffix 1].lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints' port drivers name the slow library and would be counted into every arc
# of the view, so their lines are skipped: the parent gives its own drivers.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CONSTRAINTS_SDC)
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tokay_rpo_$corner $::env(VIEWS_DIR)/tokay_rpo_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tokay_rpo.lef
}

# Port buffers of the final layout, from its DEF

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(RESULTS_DIR)/6_final.def
read_sdc $::env(CONSTRAINTS_SDC)

source [file dirname [info script]]/ports.tcl
if {[catch check_port_buffers message]} {
  puts $message
  exit 1
}

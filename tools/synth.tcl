# Synthesis of tokay_rpo: gatesyn synth.tcl NETLIST STAGES SDC SOURCES..
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# Libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef $sram/lef/$macro.lef
}

# Wires from the technology, not a wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells the layout must not get
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Registers as written, for sign-off and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tokay_rpo {*}$sources

# Instantiated kit cells stay, an always-enabled clock gate too
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_*}]

# The grades' constraints in subfolders source the shared ones from constraints/
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $sdc

# Effort: the default unless the make include asks for more
if {[info exists ::env(SYNTH_EFFORT)]} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $stages
} else {
  synthesize -stages $stages
}
report_results
report_cell_usage
write_netlist $netlist

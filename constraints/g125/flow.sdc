# Implementation flow of the 125 MHz grade, all modes at once
# The scan clock runs at the core period here, so that scan_in, the chain heads and the capture
# select are timed against the functional clocks whose registers they share.
set ::scan_period 8.0
source constraints/g125/clocks.sdc

# Clock controllers
# Both branches of each mux drive the same tree, so we hold the muxes on the functional clock.
# The shift paths along a chain then get their hold repair under the functional clock, and
# clk_scan through the muxes is timed in the shift mode at sign-off.
set_case_analysis 1 [get_pins u_occ_core*u_mux*u_cell/S]
set_case_analysis 1 [get_pins u_occ_link*u_mux*u_cell/S]

# Port budgets
source /opt/signoff/sdc.tcl
set core_port_clock clk_core
set link_port_clock clk_link
source constraints/core_ports.sdc
source constraints/link_ports.sdc
source constraints/ring_ports.sdc

# Test controls
# test_mode and scan_en stay free, so that the scan enables, the controllers and the clock gates'
# test pins are all repaired. test_mode changes only with the clocks stopped, and scan_en is
# bounded as in the functional mode. The clock only lets the paths count as constrained.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay 0.0 -clock clk_scan $test_controls
set_max_delay 6.0 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls

# Scan ports
# Shift leaves 24 ns for these paths at sign-off, more than a functional period, so here they
# keep only their hold checks and a setup check of one period. They count from the mean arrival
# of the core clock, which reaches the chains here as clk_scan does in shift.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock 0.0 $core_chain_inputs
set_output_delay {*}$core_clock 0.0 $core_chain_outputs
set_input_delay {*}$link_clock 0.0 [get_ports scan_in[6]]
set_output_delay {*}$link_clock 0.0 [get_ports scan_out[6]]
set_input_delay {*}$ring_clock -max 16.0 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 16.0 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[7]]

source constraints/crossings.sdc

# SRAM hold margin
# The SRAMs need 0.4 ns of hold at the fast corner, and routing takes back about 0.07 ns of
# what the repair saw before it. Their inputs are repaired with 0.1 ns more than the flops'.
set_clock_uncertainty -hold 0.15 [get_pins {*u_mem/A_CLK *u_mem/B_CLK}]

# Transition target
# At 8.0 ns, single-strength gates left to drive 100 fF or more of long wire gave 1.5 ns
# transitions and the ring node's read mux its worst path. The flow repairs to 1.0 ns.
set_max_transition 1.0 [current_design]

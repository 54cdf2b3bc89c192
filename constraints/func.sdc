# Functional mode
source constraints/clocks.sdc

# Test mode held low
set_case_analysis 0 [get_ports test_mode]

# Clock controllers
# test_mode at 0 already drives both selects to the functional clock. We hold the mux select
# pins too, so the mode does not rest on how synthesis built that logic.
set_case_analysis 1 [get_pins u_occ_core*u_mux*u_cell/S]
set_case_analysis 1 [get_pins u_occ_link*u_mux*u_cell/S]

# Port budgets
source /opt/signoff/sdc.tcl
set core_port_clock clk_core
set link_port_clock clk_link
source constraints/core_ports.sdc
source constraints/link_ports.sdc
source constraints/ring_ports.sdc

# Scan inputs
# scan_en is free here and reaches both controllers' synchronizers. The test-mode gate holds
# every scan enable, clock gate test enable and the capture select at 0 while test_mode is 0.
# The bound keeps scan_en settled well before the first capture pulse, which the controllers
# hold back by their two synchronizer flops and a state step. scan_in carries no function in
# this mode and gets the same bound. The clock only lets the paths count as constrained.
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay 0.0 -clock clk_scan $test_inputs
set_max_delay 6.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# Scan outputs
# They have no budget in this mode. Each is timed against its chain's clock and bounded like
# the scan inputs, so that it stays a short path whose hold is still checked.
set_output_delay {*}$core_clock 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$link_clock 0.0 [get_ports scan_out[6]]
set_output_delay {*}$ring_clock 0.0 [get_ports scan_out[7]]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out[*]]

source constraints/crossings.sdc

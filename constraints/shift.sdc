# Scan shift mode
source constraints/clocks.sdc

# Test mode
# scan_en is 1 throughout shift but is not held here, so that its paths through the test-mode
# gate to every scan enable and clock gate are timed from the tester's budget below.
set_case_analysis 1 [get_ports test_mode]

# Clock controllers
# The select follows each controller's state, which shows the gate closed throughout shift, so
# both muxes pass clk_scan. The state comes from flops, so the select is held here by hand.
set_case_analysis 0 [get_pins u_occ_core*u_mux*u_cell/S]
set_case_analysis 0 [get_pins u_occ_link*u_mux*u_cell/S]

# The controllers' own flops run on the functional clocks and stay out of the chains. scan_en
# is 1 throughout shift, so their synchronizers' first stages and their scan enables hold 1
# here, as the mux selects do. The functional and capture modes bound scan_en's crossing into
# those synchronizers.
set_case_analysis 1 [get_pins {u_occ_core*u_scan_en_sync*stage1*/D u_occ_link*u_scan_en_sync*stage1*/D}]
set_case_analysis 1 [get_pins {u_occ_core*u_scan_en_sync*stage1*/SCD u_occ_link*u_scan_en_sync*stage1*/SCD}]
set_case_analysis 1 [get_pins {u_occ_core*/SCE u_occ_link*/SCE}]

# Port budgets
# The core and link registers shift on clk_scan, so their ports keep their budgets against it.
source /opt/signoff/sdc.tcl
set core_port_clock clk_scan
set link_port_clock clk_scan
source constraints/core_ports.sdc
source constraints/link_ports.sdc
source constraints/ring_ports.sdc

# Scan ports
# Chains 0 to 6 shift on clk_scan through the controllers. Chain 7 is the ring chain, which the
# tester shifts on clk_ring.
set scan_clock [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 16.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs
set_input_delay {*}$ring_clock -max 16.0 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 16.0 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[7]]

source constraints/crossings.sdc

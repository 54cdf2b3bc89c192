# At-speed capture mode
source constraints/clocks.sdc

# Test mode
# scan_en is 0 through capture but is not held here, so that its paths through the test-mode
# gate to every scan enable and clock gate are timed (Scan enable below).
set_case_analysis 1 [get_ports test_mode]

# Clock controllers
# With scan_en at 0 both selects rest on the gated functional clock. We hold the mux select
# pins, so the mode does not rest on how synthesis built that logic.
set_case_analysis 1 [get_pins u_occ_core*u_mux*u_cell/S]
set_case_analysis 1 [get_pins u_occ_link*u_mux*u_cell/S]

# Scan flops
# With scan_en at 0 every scan flop takes D. The kit's checks at SCD carry no condition on the
# scan enable, so they would time scan_in and the shift paths against the capture clocks.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    set_disable_timing -from CLK -to SCD $scan_flops
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_port_clock clk_core
set link_port_clock clk_link
source constraints/core_ports.sdc
source constraints/link_ports.sdc
source constraints/ring_ports.sdc

# Scan ports
set scan_clock [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_input_delay {*}$ring_clock -max 16.0 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[7]]

# Scan enable
# scan_en changes only between capture windows. Each controller passes its first pulse no
# earlier than the third functional edge after the fall (two synchronizer flops and a state
# step) and closes the gate before scan_en rises, so the enables only need to settle within a
# functional period. We bound them as in the functional mode, and a change never meets a
# capture edge, so hold is not checked.
set_input_delay 0.0 -clock clk_scan [get_ports scan_en]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Chain tails
# A capture changes a chain's tail on its own domain clock. The two pulses come by the fifth
# functional edge after scan_en falls (two synchronizer flops, one state step, two pulses) and
# the shortest capture window is twelve periods, so a tail has settled seven periods before
# scan_en rises, and the tester strobes it only after that. We allow four.
set core_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -max 16.0 $core_tails
set_output_delay {*}$core_clock -min 0.0 $core_tails
set_output_delay {*}$link_clock -max 16.0 [get_ports scan_out[6]]
set_output_delay {*}$link_clock -min 0.0 [get_ports scan_out[6]]
set_output_delay {*}$ring_clock -max 16.0 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[7]]
set_multicycle_path -setup 4 -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_multicycle_path -hold 3 -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

source constraints/crossings.sdc

# Clocks, drivers and loads for every mode of the 125 MHz grade

# Functional clocks
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_link -period 6.666 [get_ports clk_link]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Scan clock
# The flow runs it at the core period (flow.sdc sets scan_period), so that scan ports and the
# capture select share the functional clocks' timing there. Sign-off times the tester's 25 MHz.
if {![info exists ::scan_period]} {
    set ::scan_period 40.0
}
create_clock -name clk_scan -period $::scan_period [get_ports clk_scan]

# Uncertainty
set_clock_uncertainty -setup 0.240 [get_clocks clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link clk_ring clk_scan}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

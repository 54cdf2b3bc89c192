# Clock domain crossings, every mode
# Each crossing gets a maximum delay without clock latency and loses its hold check, because its
# two clocks have no phase relation. In shift the core and link registers share clk_scan, but
# there every scan flop takes its scan input, so no synchronizer or held register samples
# these paths.

# Raw resets into the reset synchronizers
# Each gets a clock only so that its paths count as constrained. The bound below replaces it.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_link [get_ports rst_link_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set raw_resets [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay 6.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Link FIFO pointers, Gray coded
set pointer_synchronizers [get_pins {u_link_fifo*u_read_sync*stage1*/D u_link_fifo*u_desc_read_sync*stage1*/D u_link_fifo*u_desc_write_sync*stage1*/D}]
set_max_delay 6.0 -ignore_clock_latency -to $pointer_synchronizers
set_false_path -hold -to $pointer_synchronizers

# Link FIFO descriptors
# The link side reads an entry only once the synchronized write pointer shows it written.
set descriptor_store [get_cells u_link_fifo*desc_*_store*]
set_max_delay 6.0 -ignore_clock_latency -from $descriptor_store -to [get_cells u_link_tx*]
set_false_path -hold -from $descriptor_store -to [get_cells u_link_tx*]

# Ring request and acknowledge
set handshake_synchronizers [get_pins {u_ring*u_request_sync*stage1*/D u_ring*u_acknowledge_sync*stage1*/D}]
set_max_delay 6.0 -ignore_clock_latency -to $handshake_synchronizers
set_false_path -hold -to $handshake_synchronizers

# Ring request fields, held from request to acknowledge
set request_fields [get_cells {u_ring*request_write* u_ring*request_address* u_ring*request_data*}]
set bus_registers [get_cells {u_ring*bus_write* u_ring*bus_address* u_ring*bus_data*}]
set_max_delay 6.0 -ignore_clock_latency -from $request_fields -to $bus_registers
set_false_path -hold -from $request_fields -to $bus_registers

# Ring read data, held until the request falls
set holding_register [get_cells u_ring*holding*]
set output_stage [get_cells u_ring*pipe_data*]
set_max_delay 6.0 -ignore_clock_latency -from $holding_register -to $output_stage
set_false_path -hold -from $holding_register -to $output_stage

# Capture select into the controllers
# The field is loaded in shift and holds through capture, where each controller reads it once
# its synchronized scan enable has fallen.
set capture_field [get_cells u_capture_select*field*]
set controller_state [get_cells {u_occ_core*state* u_occ_link*state* u_occ_core*gate_closed* u_occ_link*gate_closed*}]
set_max_delay 6.0 -ignore_clock_latency -from $capture_field -to $controller_state
set_false_path -hold -from $capture_field -to $controller_state

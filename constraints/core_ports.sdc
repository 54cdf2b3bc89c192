# Core clock ports: command port on the west edge, servo, dispatch and formatter on the south edge
set core_clock [at_mean_arrival $core_port_clock]

# Command port
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -max 4.35 $command_inputs
set_input_delay {*}$core_clock -min 0.0 $command_inputs
set_output_delay {*}$core_clock -max 4.35 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cmd_ready]

# Servo, dispatch and formatter
set south_inputs [get_ports {servo_valid servo_wedge[*] servo_cyl[*] servo_head[*] disp_req disp_ready fmt_valid fmt_data[*] fmt_last fmt_flush_ack}]
set south_outputs [get_ports {disp_valid disp_data[*] fmt_ready fmt_flush_req}]
set_input_delay {*}$core_clock -max 3.5 $south_inputs
set_input_delay {*}$core_clock -min 0.0 $south_inputs
set_output_delay {*}$core_clock -max 3.5 $south_outputs
set_output_delay {*}$core_clock -min 0.0 $south_outputs

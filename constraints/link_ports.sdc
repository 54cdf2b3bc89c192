# Link clock ports: stream and connection handshake on the east edge
set link_clock [at_mean_arrival $link_port_clock]

set link_inputs [get_ports {link_tx_ready link_conn_ack}]
set link_outputs [get_ports {link_tx_valid link_tx_data[*] link_tx_last link_tx_abort link_conn_req link_conn_tag[*] link_conn_words[*]}]
set_input_delay {*}$link_clock -max 3.0 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 3.0 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs

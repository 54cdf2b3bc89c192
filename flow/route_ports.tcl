# Port buffers and electrical limits after the last repair of global routing

source $::env(LAYOUT_SCRIPTS)/ports.tcl

global_route -start_incremental
buffer_open_ports route

# Limits once more on the last global routes
# Timing repair and its reroutes follow the stage's own repair_design and can leave a net
# over its limit. The margin covers what detailed routing and extraction add.
estimate_parasitics -global_routing
repair_design -cap_margin 20 -slew_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_port_buffers

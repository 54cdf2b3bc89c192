# Port buffers after the last repair of global routing

source $::env(LAYOUT_SCRIPTS)/ports.tcl

global_route -start_incremental
if {[buffer_open_ports route] > 0} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt
check_port_buffers

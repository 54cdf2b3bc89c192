# Router options of laypnr for the metal-only ECO (eco/route_changed.tcl)

# Detailed route with antennas bridged in metal only, no timing-driven moves, and a stop file
proc eco_detailed_route {bottom top report stop} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -no_timing \
    -output_drc $report -droute_stop_file $stop -verbose 1
}

# Opens, dead ends and rings of the regular wiring
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}

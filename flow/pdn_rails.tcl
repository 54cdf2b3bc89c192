# Power grid: Metal1 rails under Metal5 straps of their own net, TopMetal1 straps

# Supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# A Metal5 strap lies on every rail, VSS first on the core's lower edge. A strap parallel to the
# rails feeds only the rail under it, so any wider pitch leaves rails unconnected (PDN-0179).
# Every width from 0.62 um (one TopVia1 cut) to 1.0 um costs the same three Metal5 tracks.
add_pdn_stripe -grid core -layer Metal5 -width 0.96 -spacing 2.82 -pitch 7.56 -offset 0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

# Rails join their straps by single-cut stacks on the Metal2 tracks, one every 9.6 um. Unsplit,
# the stack runs the length of the rail and no Metal2 or Metal4 wire can cross it.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 9.6 Metal3 9.6 Metal4 9.6} \
  -ongrid {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

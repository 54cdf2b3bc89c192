# Macros, keep-outs, pins and spare-cell groups of the compact derivative
# The specification, section Compact derivative, derives every size used here.

# The flow sources this inside a procedure, so the names that procedures below share are
# declared global.
global core_x0 core_y0 row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set row_height 3.78
set site_width 0.48

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc unit_macro {master unit} {
  return [find_macro $master "(^|\[./\])${unit}(\[./\]|$)"]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc box_of {inst} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc master_size {name} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# Next row boundary at or above y
proc row_above {y} {
  global core_y0 row_height
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set desc_master RM_IHPSG13_1P_64x64_c2_bm_bist
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $fifo_master] fifo_width fifo_height
lassign [master_size $desc_master] desc_width desc_height

# Channel between the two macros of a pair, as in release 1.x, and a deeper FIFO channel,
# because the link queue fills the pocket and spills into it. Groups stacked in a column
# stand two 5 um halos apart.
set channel 50.0
set fifo_channel 80.0
set halo 5.0
set pin_halo 2.0
set group_gap [expr {2 * $halo}]

# Two columns over the south of the core with the spine between them. The west column is
# flush with the core's west edge, the east column with its east edge.
set west_x $core_x0
set east_x [expr {$core_x1 - $bank_width}]
set spine_x0 [expr {$west_x + $bank_width}]
set spine_x1 $east_x
set spine_width [expr {$spine_x1 - $spine_x0}]
if {$spine_width < 200.0} {
  error "Floorplan: the spine is [format %.2f $spine_width] um, the core is too narrow for two bank columns"
}

# Each pair faces a shared channel: the lower macro is mirrored so that its pins face north.
# Returns the channel box and the group's top edge.
proc place_pair {master lower_name upper_name x y channel} {
  lassign [master_size $master] width height
  set y [row_above $y]
  place_fixed [unit_macro $master $lower_name] $x $y MX
  place_fixed [unit_macro $master $upper_name] $x [expr {$y + $height + $channel}] R0
  return [list [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $channel}]] \
    [expr {$y + 2 * $height + $channel}]]
}

# West column: banks 0 and 1, then banks 2 and 3
lassign [place_pair $bank_master u_bank0 u_bank1 $west_x $core_y0 $channel] channel_01 top
lassign [place_pair $bank_master u_bank2 u_bank3 $west_x [expr {$top + $group_gap}] $channel] channel_23 west_top

# East column: the FIFO pair flush with the spine, so that the pocket the narrower macros
# leave lies against the east pins and holds the link logic, then banks 4 and 5
lassign [place_pair $fifo_master u_fifo_lo u_fifo_hi $east_x $core_y0 $fifo_channel] channel_fifo top
lassign [place_pair $bank_master u_bank4 u_bank5 $east_x [expr {$top + $group_gap}] $channel] channel_45 east_top

# Descriptor SRAM on top of the east column, pins facing north into the scheduler band,
# in the step that the shorter east column leaves
set desc [unit_macro $desc_master u_desc]
set desc_y [row_above [expr {$east_top + $group_gap}]]
place_fixed $desc $east_x $desc_y MX
lassign [box_of $desc] desc_x0 desc_y0 desc_x1 desc_y1
if {$desc_y1 + $pin_halo > $west_top + $halo} {
  error "Floorplan: the descriptor SRAM reaches [format %.2f $desc_y1], above the west column"
}

# Keep-outs: 2 um on the pin edge for access, 5 um elsewhere
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set bottom $halo
    set top $pin_halo
  } else {
    set bottom $pin_halo
    set top $halo
  }
  create_blockage -region [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $bottom)}] \
    [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $top)}]] -inst [$inst getName]
}

# Soft keep-outs in the bank channel mouths on the spine, where the read buses leave
set mouth 30.0
foreach channel_box [list $channel_01 $channel_23] {
  lassign $channel_box x0 y0 x1 y1
  create_blockage -region [list [expr {$x1 - $mouth}] [expr {$y0 + $pin_halo}] \
    [expr {$x1 + $halo}] [expr {$y1 - $pin_halo}]] -soft
}
lassign $channel_45 x0 y0 x1 y1
create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 + $pin_halo}] \
  [expr {$x0 + $mouth}] [expr {$y1 - $pin_halo}]] -soft

# The pair read mux and its register stand in the spine between the channels of banks 0 and 1
# and of the FIFO pair. Placed by wire length alone they went into the channel of banks 0
# and 1, and the other pairs' read buses then crowded its mouth.
set mux_region [odb::dbRegion_create $block read_mux]
lassign $channel_fifo - fifo_channel_y0
lassign $channel_01 - - - channel_01_y1
odb::dbBox_create $mux_region [expr {round(($spine_x0 + $halo) * $dbu)}] [expr {round($fifo_channel_y0 * $dbu)}] \
  [expr {round(($spine_x1 - $halo) * $dbu)}] [expr {round(($channel_01_y1 + 150.0) * $dbu)}]
$mux_region setRegionType INCLUSIVE
# Its members join it after the scan swap, which makes every flop anew (fence.tcl).
odb::dbGroup_create $mux_region read_mux

# Pins by edge
set west_command [get_ports {cmd_*}]
set west_ring [get_ports {ring_* clk_ring rst_ring_n}]
set south_dispatch [get_ports {servo_* disp_*}]
set south_test [get_ports {clk_core clk_scan rst_core_n test_mode scan_*}]
set south_formatter [get_ports {fmt_*}]
set east_link [get_ports {link_* clk_link rst_link_n}]

# South pins at the foot of the spine: test and clocks at mid-south, the formatter west of
# them towards the channel of banks 0 and 1, dispatch and servo east of them.
# Pins may sit on adjacent tracks; a region allows a quarter more than that.
set pin_pitch 0.6
set middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set test_x0 [expr {$middle - [llength $south_test] * $pin_pitch / 2.0}]
set test_x1 [expr {$middle + [llength $south_test] * $pin_pitch / 2.0}]
set formatter_x1 [expr {$test_x0 - $pin_pitch}]
set formatter_x0 [expr {$formatter_x1 - [llength $south_formatter] * $pin_pitch}]
set dispatch_x0 [expr {$test_x1 + $pin_pitch}]
set dispatch_x1 [expr {$dispatch_x0 + [llength $south_dispatch] * $pin_pitch}]
if {$formatter_x0 < $spine_x0 + $halo || $dispatch_x1 > $spine_x1 - $halo} {
  error "Floorplan: the south pins need [format %.1f [expr {$dispatch_x1 - $formatter_x0}]] um of the spine's [format %.1f $spine_width]"
}

# West pins on the scheduler band: the command port low, the ring above it
set band_y0 [expr {$west_top + $halo}]
set band_height [expr {$core_y1 - $band_y0}]
set_io_pin_constraint -pin_names $west_command -region \
  left:[expr {$band_y0 + 0.15 * $band_height}]-[expr {$band_y0 + 0.55 * $band_height}]
set_io_pin_constraint -pin_names $west_ring -region \
  left:[expr {$band_y0 + 0.65 * $band_height}]-[expr {$band_y0 + 0.85 * $band_height}]
set_io_pin_constraint -pin_names $south_formatter -region bottom:$formatter_x0-$formatter_x1
set_io_pin_constraint -pin_names $south_test -region bottom:$test_x0-$test_x1
set_io_pin_constraint -pin_names $south_dispatch -region bottom:$dispatch_x0-$dispatch_x1

# Link pins across the mouth of the FIFO channel
lassign $channel_fifo fifo_channel_x0 fifo_channel_y0 fifo_channel_x1 fifo_channel_y1
set_io_pin_constraint -pin_names $east_link -region \
  right:[expr {$fifo_channel_y0 - 12.0}]-[expr {$fifo_channel_y1 + 12.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 30

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

puts [format "Floorplan: west column to y %.2f, east column to y %.2f, descriptor SRAM %.2f to %.2f" \
  $west_top $east_top $desc_y0 $desc_y1]
puts [format "Floorplan: spine %.2f to %.2f (%.2f um), scheduler band from y %.2f (%.2f um)" \
  $spine_x0 $spine_x1 $spine_width $band_y0 $band_height]


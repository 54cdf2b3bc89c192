# Macros, keep-outs and pins of tokay_rpo

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set row_height 3.78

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

# Macro column on the east edge
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set desc_master RM_IHPSG13_1P_64x64_c2_bm_bist
set column {
  {bank u_bank0 u_bank1}
  {bank u_bank2 u_bank3}
  {fifo u_fifo_lo u_fifo_hi}
  {bank u_bank4 u_bank5}
}
set channel 50.0

# A lane east of the column, so that the bank read buses have vertical tracks beside the
# macros as well as in the spine
set east_lane 40.0
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / $dbu}]
set column_x0 [expr {$core_x1 - $east_lane - $bank_width}]

set column_height 0.0
foreach pair $column {
  set master [set [lindex $pair 0]_master]
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / $dbu}]
  set column_height [expr {$column_height + 2 * $height + $channel}]
}
set gap [expr {($core_y1 - $core_y0 - $column_height) / ([llength $column] - 1)}]
if {$gap < 10.0} {
  error "Floorplan: the macro column needs [format %.1f $column_height] um of [expr {$core_y1 - $core_y0}]"
}

# Each pair faces a shared channel: the lower macro is mirrored so that its pins face north.
set y $core_y0
set channels {}
foreach pair $column {
  lassign $pair kind lower_name upper_name
  set master [set ${kind}_master]
  set lower [find_macro $master "(^|\[./\])${lower_name}(\[./\]|$)"]
  set upper [find_macro $master "(^|\[./\])${upper_name}(\[./\]|$)"]
  set width [expr {[[$lower getMaster] getWidth] / $dbu}]
  set height [expr {[[$lower getMaster] getHeight] / $dbu}]
  set x [expr {$core_x1 - $east_lane - $width}]
  if {$kind eq "fifo"} {
    set x $column_x0
  }
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_fixed $lower $x $y MX
  place_fixed $upper $x [expr {$y + $height + $channel}] R0
  lappend channels [list $kind $x [expr {$y + $height}] $core_x1 [expr {$y + $height + $channel}]]
  set y [expr {$y + 2 * $height + $channel + $gap}]
}

# Descriptor SRAM on the south edge of the scheduler, pins facing north
set desc [find_macro $desc_master {(^|[./])u_desc([./]|$)}]
place_fixed $desc $core_x0 $core_y0 MX
lassign [box_of $desc] desc_x0 desc_y0 desc_x1 desc_y1

# Keep-outs: 2 um on the pin edge for access, 5 um elsewhere
set halo 5.0
set pin_halo 2.0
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

# The east lane takes no cells beside the banks. Beside the FIFO pair it opens into the
# pocket that the narrower FIFO macros leave, where the link logic is placed.
set fifo_height [expr {[[[ord::get_db] findMaster $fifo_master] getHeight] / $dbu}]
lassign [lindex $channels 2] kind fifo_x0 fifo_channel_y0 fifo_x1 fifo_channel_y1
set pocket_y0 [expr {$fifo_channel_y0 - $fifo_height}]
set pocket_y1 [expr {$fifo_channel_y1 + $fifo_height}]
set lane_x0 [expr {$core_x1 - $east_lane}]
create_blockage -region [list $lane_x0 $core_y0 $core_x1 $pocket_y0]
create_blockage -region [list $lane_x0 $pocket_y1 $core_x1 $core_y1]

# Soft keep-outs in the bank channel mouths, where the three read buses leave for the spine
set mouth 30.0
foreach channel_box $channels {
  lassign $channel_box kind x0 y0 x1 y1
  if {$kind eq "bank"} {
    create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 + $pin_halo}] \
      [expr {$x0 + $mouth}] [expr {$y1 - $pin_halo}]] -soft
  }
}

# Spine beside the column, which carries the formatter's write data up and the pair buses
# down to the FIFO. It is left to the placer: a cap of half density there cost more
# routing overflow and slack than it saved.
set spine_width 120.0
set spine_x0 [expr {$column_x0 - $spine_width}]

# Pins by edge
set fifo_channel [lindex $channels 2]
set link_y0 [expr {[lindex $fifo_channel 2] - 12.0}]
set link_y1 [expr {[lindex $fifo_channel 4] + 12.0}]
set core_height [expr {$core_y1 - $core_y0}]

set west_command [get_ports {cmd_*}]
set west_ring [get_ports {ring_* clk_ring rst_ring_n}]
set south_dispatch [get_ports {servo_* disp_*}]
set south_test [get_ports {clk_core clk_scan rst_core_n test_mode scan_*}]
set south_formatter [get_ports {fmt_*}]
set east_link [get_ports {link_* clk_link rst_link_n}]

# South pins from the column westwards: formatter in the spine, then test and clocks, then dispatch
# Pins may sit on adjacent tracks; a region allows a quarter more than that.
set pin_pitch 0.6
set formatter_x1 $column_x0
set formatter_x0 [expr {$formatter_x1 - [llength $south_formatter] * $pin_pitch}]
set test_x1 [expr {$formatter_x0 - $pin_pitch}]
set test_x0 [expr {$test_x1 - [llength $south_test] * $pin_pitch}]
set dispatch_x1 [expr {$test_x0 - $pin_pitch}]
set dispatch_x0 [expr {$dispatch_x1 - [llength $south_dispatch] * $pin_pitch}]
if {$formatter_x0 < $spine_x0} {
  error "Floorplan: the formatter pins do not fit at the foot of the spine"
}
if {$dispatch_x0 < $desc_x1 + $halo} {
  error "Floorplan: south pins need [format %.1f [expr {$column_x0 - $dispatch_x0}]] um east of the descriptor SRAM"
}

set_io_pin_constraint -pin_names $west_command -region \
  left:[expr {$core_y0 + 0.25 * $core_height}]-[expr {$core_y0 + 0.6 * $core_height}]
set_io_pin_constraint -pin_names $west_ring -region \
  left:[expr {$core_y0 + 0.65 * $core_height}]-[expr {$core_y0 + 0.8 * $core_height}]
set_io_pin_constraint -pin_names $south_dispatch -region bottom:$dispatch_x0-$dispatch_x1
set_io_pin_constraint -pin_names $south_test -region bottom:$test_x0-$test_x1
set_io_pin_constraint -pin_names $south_formatter -region bottom:$formatter_x0-$formatter_x1
set_io_pin_constraint -pin_names $east_link -region right:$link_y0-$link_y1

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 30

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

puts [format "Floorplan: column at x %.2f, channel gap %.2f um, spine %.2f to %.2f, descriptor SRAM to x %.2f" \
  $column_x0 $gap $spine_x0 $column_x0 $desc_x1]

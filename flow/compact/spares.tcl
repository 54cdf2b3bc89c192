# Spare-cell groups of the compact derivative, placed with the design
# Release 1.1's mix: 17 logic cells and flops with a tie-low and a tie-high cell of their
# own, so that a metal-only fix later only reconnects wires. The groups are fixed before
# global placement, at points spread over the logic area in proportion to its regions.
# The flops have no clock and join no chain. The groups are placed once the rows under the
# macros are cut, since a row that holds a placed cell is not cut and its rail would cross
# the macro.

global core_x0 core_y0 row_height site_width spare_row_width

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
set halo 5.0
set pin_halo 2.0

proc unit_box {unit} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  error "Spares: no macro of $unit"
}

proc master_size {name} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# Logic regions from the macros: the band above both columns, the spine between them, the
# FIFO channel and the link pocket east of the FIFO pair
lassign [unit_box u_bank3] - - spine_x0 west_top
lassign [unit_box u_bank5] spine_x1
lassign [unit_box u_fifo_lo] fifo_x0 - fifo_x1 fifo_channel_y0
lassign [unit_box u_fifo_hi] - fifo_channel_y1 - fifo_top
set band_y0 [expr {$west_top + $halo}]

set spare_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1
  sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
# A group is packed into rows of at most this width, centred on its point
set spare_row_width 30.0

# Regions as {x0 y0 x1 y1 columns rows}: the scheduler band takes 28 groups, the spine 5,
# the link pocket 1 and the FIFO channel 1, 35 in all as in release 1.1.
set spare_regions [list \
  [list $core_x0 $band_y0 $core_x1 $core_y1 7 4] \
  [list [expr {$spine_x0 + $halo}] $core_y0 [expr {$spine_x1 - $halo}] $west_top 1 5] \
  [list [expr {$fifo_x1 + $halo}] $core_y0 $core_x1 $fifo_top 1 1] \
  [list $fifo_x0 [expr {$fifo_channel_y0 + $pin_halo}] $fifo_x1 [expr {$fifo_channel_y1 - $pin_halo}] 1 1]]

# Row orientation by row index
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient [expr {round(($row_y / $dbu - $core_y0) / $row_height)}] [$row getOrient]
}

# Keep-outs that no spare may overlap: macros with their halos, and other groups
set taken {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Cells of a group, packed from the row at or below the point, each row centred on it
proc pack_group {masters x y} {
  global spare_row_width core_y0 row_height site_width core_x0
  set rows {}
  set current {}
  set width 0.0
  foreach master $masters {
    set cell_width [lindex [master_size $master] 0]
    if {$width + $cell_width > $spare_row_width && [llength $current]} {
      lappend rows [list $width $current]
      set current {}
      set width 0.0
    }
    lappend current $master
    set width [expr {$width + $cell_width}]
  }
  lappend rows [list $width $current]
  set first_row [expr {int(floor(($y - $core_y0) / $row_height)) - [llength $rows] / 2}]
  set placed {}
  set index 0
  foreach entry $rows {
    lassign $entry width members
    set cell_x [expr {$core_x0 + round(($x - $width / 2.0 - $core_x0) / $site_width) * $site_width}]
    set cell_y [expr {$core_y0 + ($first_row + $index) * $row_height}]
    foreach master $members {
      lappend placed [list $master $cell_x $cell_y [expr {$first_row + $index}]]
      set cell_x [expr {$cell_x + [lindex [master_size $master] 0]}]
    }
    incr index
  }
  return $placed
}

set groups 0
set spare_count 0
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1 columns rows
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      # Ties first, then the mix, packed into rows around the point
      set cells [pack_group [concat sg13g2_tielo sg13g2_tiehi $spare_masters] $x $y]
      foreach cell $cells {
        lassign $cell master cell_x cell_y
        lassign [master_size $master] width height
        if {[overlaps [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]] $taken]} {
          error [format "Spares: group %d at (%.1f, %.1f) overlaps a keep-out or another group" $groups $x $y]
        }
      }
      set group $groups
      incr groups
      set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie_low]
      set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tie_high]
      set low_net [odb::dbNet_create $block spare_${group}_low]
      set high_net [odb::dbNet_create $block spare_${group}_high]
      [$low findITerm L_LO] connect $low_net
      [$high findITerm L_HI] connect $high_net
      set members [list $low $high]
      set index 0
      foreach master $spare_masters {
        incr index
        if {[string match *dfrbp* $master]} {
          set name spare_${group}_flop_$index
        } else {
          set name spare_${group}_$index
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
              $iterm connect $high_net
            } else {
              $iterm connect $low_net
            }
          }
        }
        lappend members $inst
      }
      foreach inst $members cell $cells {
        lassign $cell master cell_x cell_y row_index
        $inst setOrient [dict get $row_orient $row_index]
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr spare_count
        lassign [master_size $master] width height
        lappend taken [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]
      }
      $low_net setDoNotTouch 1
      $high_net setDoNotTouch 1
    }
  }
}
global_connect
puts "Spares: $groups groups, $spare_count cells"

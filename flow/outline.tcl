# Core outline from the netlist at the target utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> only_q drive]} {
    set master [$db findMaster sg13g2_sdfrbp${only_q}_$drive]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The floorplan gives every tied pin a tie cell of its own.
set tie_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set tie_master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_count [expr {[llength [[$iterm getNet] getITerms]] - 2}]
      }
    }
  }
}
if {$tie_count > 0} {
  set tie_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $tie_count * $tie_area}]
}

# Square core on the site grid; rows start on multiples of their height
set site_width 0.48
set row_height 3.78
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A frozen outline stays when the netlist changes later, so the footprint is kept
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]

puts [format "Outline: cells %.0f um2 (%d flops as scan flops, %d added tie cells), macros %.0f um2" \
  $cell_area $flop_count $tie_count $macro_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Port buffers back at their pins, then the block's scan stitching
# Global placement took the buffers at the south pins into the free rows of the bank
# channels, and their port wires then ran along the channels. Each buffer is moved to its
# pin before the chains are stitched by location; detailed placement legalizes it there.

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 5000
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$inst isFixed]} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Ports: $moved port buffers moved to their pins"

source $::env(LAYOUT_SCRIPTS)/scan.tcl

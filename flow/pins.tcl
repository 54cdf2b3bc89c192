# Pins at a committed abstract's places
# A new layout keeps the footprint of the release it follows, so that a chip can take either:
# every signal pin is placed where that release's committed abstract (PIN_LEF) has it, as
# fixed, and the pin placer that follows has none left to move.

set file [open $::env(PIN_LEF)]
set pin ""
set layer ""
set placed 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {[lsearch -exact {VDD VSS} $pin] < 0} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
    }
    set pin ""
  }
}
close $file

set block [ord::get_db_block]
set signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "Pins: $placed placed from $::env(PIN_LEF), $signals signal pins in the design"
}
puts "Pins: $placed pins at the places of $::env(PIN_LEF)"

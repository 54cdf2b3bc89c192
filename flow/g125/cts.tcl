# Clock roots, then the block's tree scripts

# The tree builder can leave a small clock's leaf buffers straight on its port: at 8.0 ns it
# hung 14 of clk_ring's on the pin, past the kit's fanout limit of eight. Such a port's loads
# get a level of buffers in groups of eight, and the block's script then repairs and legalizes
# as before.
set block [ord::get_db_block]
foreach port {clk_core clk_link clk_ring clk_scan} {
  set net [$block findNet $port]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
  }
  set count [llength $loads]
  if {$count <= 8} {
    continue
  }

  # Groups of eight at most, by height, each behind a buffer at its centre
  set groups [expr {($count + 7) / 8}]
  set loads [lsort -integer -index 3 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load [lrange $loads $first $last] {
      lassign $load inst mterm x y
      lappend pins [get_pins [$inst getName]/$mterm]
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $size}]] [ord::dbu_to_microns [expr {$sum_y / $size}]]]
    set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clkroot_${port}_$group -net_name ${port}_root_$group]
    [[$root getFirstOutput] getNet] setSigType CLOCK
  }
  puts "Clocks: $port drove $count pins, now $groups root buffers"
}

source $::env(LAYOUT_SCRIPTS)/cts.tcl

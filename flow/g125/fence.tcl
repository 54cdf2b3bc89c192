# Read mux fence of the derivative, then the ring node's register bus beside its sources

source $::env(LAYOUT_SCRIPTS_COMPACT)/fence.tcl

# The ring node's core side (the bus address, write flag and data, and the holding register)
# stood at the ring pins on the west edge. A register read then ran its address 800 um east
# to the control registers and its data back through the read mux, and at 8.0 ns that path
# was the worst of the block. The fence puts these flops between the seek table, whose
# registers are most of the map, and the tracker and control registers. Their crossings to
# the ring side keep their 6 ns bounds.
set dbu [$block getDefUnits]
set ring_region [odb::dbRegion_create $block ring_bus]
odb::dbBox_create $ring_region [expr {round($::env(RING_BUS_X0) * $dbu)}] [expr {round($::env(RING_BUS_Y0) * $dbu)}] \
  [expr {round($::env(RING_BUS_X1) * $dbu)}] [expr {round($::env(RING_BUS_Y1) * $dbu)}]
$ring_region setRegionType INCLUSIVE
set ring_group [odb::dbGroup_create $ring_region ring_bus]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.(holding|bus_address|bus_write|bus_data)} [$inst getName]]
      && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    $ring_group addInst $inst
    incr members
  }
}
if {$members < 60} {
  error "Fence: $members ring bus flops found, at least 60 expected"
}
puts "Fence: $members ring bus flops in ring_bus"

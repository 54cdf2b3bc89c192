# Members of the read mux fence, ahead of global placement
# The scan swap makes every flop anew, so the flops join the floorplan's group only now.

set block [ord::get_db_block]
set group [$block findGroup read_mux]
if {$group eq "NULL"} {
  error "Fence: the floorplan made no read_mux group"
}
set members 0
foreach inst [$block getInsts] {
  if {[string match u_stage.read_data* [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members != 64} {
  error "Fence: $members read mux flops found, 64 expected"
}
puts "Fence: $members read mux flops in [[$group getRegion] getName]"

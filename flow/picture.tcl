# Picture of the routed layout, or of the placed one before routing

set results $::env(RESULTS_DIR)
set def ""
set candidates [list $results/6_final.def $::env(CI_DIR)/tokay_rpo_placed.def]
if {[info exists ::env(PICTURE_DEF)]} {
  set candidates [list $::env(PICTURE_DEF)]
}
foreach candidate $candidates {
  if {[file exists $candidate]} {
    set def $candidate
    break
  }
}
if {$def eq ""} {
  error "Picture: no layout; run the flow first"
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $def

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
puts "Picture: $::env(PICTURE) from $def"

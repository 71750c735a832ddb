# Picture of one level from its placed DEF, or from the DEF that FLOW_IMAGE_DEF names

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "arf_top"} {
  read_lef $lane_abstract_dir/arf_lane.lef
}
read_def [expr {[info exists ::env(FLOW_IMAGE_DEF)] ? $::env(FLOW_IMAGE_DEF) : "$build_dir/place.def"}]

if {$level eq "arf_lane"} {
  set resolution 3.5
} else {
  set resolution 8.0
}
save_image -resolution $resolution $::env(FLOW_IMAGE)

# Technology, cells, macros and, at the top, the lane's abstract; $corner picks the Liberty views

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "arf_top"} {
  read_lef $lane_abstract_dir/arf_lane.lef
}

set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
foreach macro $macros {
  lappend liberty_files $kit/sg13g2_sram/lib/${macro}_$macro_suffix($corner).lib
}
if {$level eq "arf_top"} {
  lappend liberty_files $lane_abstract_dir/arf_lane_$corner.lib
}
foreach file $liberty_files {
  read_liberty $file
}

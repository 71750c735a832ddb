# Technology, cells, macros and, at the top, the lane's abstract; $corner picks the Liberty views, and
# $timing_corners, where a stage sets it, loads several corners side by side. The standard cells are the
# new kit release's (flow/kit_update.py), with its banned cells, wire RC and extraction rules.

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "arf_top"} {
  read_lef $lane_abstract_dir/arf_lane.lef
}

if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
foreach timing_corner $timing_corners {
  set files [list $kit_release/lib/sg13g2_stdcell_$corner_suffix($timing_corner).lib]
  foreach macro $macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_$macro_suffix($timing_corner).lib
  }
  if {$level eq "arf_top"} {
    lappend files $lane_abstract_dir/arf_lane_$timing_corner.lib
  }
  foreach file $files {
    read_liberty $file
  }
  set liberty_of($timing_corner) $files
}
set liberty_files $liberty_of($corner)

# Banned cells, wire RC and extraction rules of the release
source $kit_release/dont_use.tcl
set dont_use_cells [concat $dont_use_cells $banned_cells]
set rc_settings $kit_release/setRC.tcl
set extraction_rules $kit_release/rcx_patterns.rules

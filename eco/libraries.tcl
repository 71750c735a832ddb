# Views of the new kit release: its standard-cell Liberty, the kit's memories and, at the top, the ECO
# lane's abstract; $timing_corners lists the corners loaded side by side

set kit_update $::env(KIT_UPDATE)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "arf_top"} {
  read_lef $lane_abstract_dir/arf_lane.lef
}

foreach timing_corner $timing_corners {
  set files [list $kit_update/lib/sg13g2_stdcell_$corner_suffix($timing_corner).lib]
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

source $kit_update/dont_use.tcl
set rc_settings $kit_update/setRC.tcl
set extraction_rules $kit_update/rcx_patterns.rules

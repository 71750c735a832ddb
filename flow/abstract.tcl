# Views of a level for the level above: LEF abstract and one Liberty view per session and corner, from
# the placed database (FLOW_VIEW_STAGE=place) or the routed one with its corner's extracted parasitics

source flow/config.tcl
set corner $::env(FLOW_CORNER)
source flow/libraries.tcl
set_thread_count $thread_count

set stage $::env(FLOW_VIEW_STAGE)
set view_dir $::env(FLOW_VIEW_DIR)
read_db $build_dir/$stage.odb

# Views come from the constraints without port drivers, so that no arc counts the driving cell twice.
set ::sdc_ideal_drivers 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $rc_settings
if {$stage eq "route"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/route_$corner.spef
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
# The lane keeps TopMetal1 for its supply straps alone, so the abstract blocks only the shapes in use and
# the top's straps can run over the lane's own straps of the same net.
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$level.lef
}

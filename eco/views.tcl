# Views of an ECO level for the level above, under the new kit release: the LEF abstract and one Liberty
# view per session and corner, from the routed database and its parasitics under the new rules

source flow/config.tcl
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
source eco/libraries.tcl
set_thread_count $thread_count

set view_dir $::env(FLOW_VIEW_DIR)
read_db $::env(ECO_DATABASE)

# No port drivers, so that no arc counts the driving cell twice
set ::sdc_ideal_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_propagated_clock [all_clocks]
read_spef [string map [list CORNER $corner] $::env(ECO_SPEF)]

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$level.lef
}

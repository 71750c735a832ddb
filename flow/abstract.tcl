# Lane views for the top: LEF abstract and one Liberty view of the placed lane per session and corner

source flow/config.tcl
set corner $::env(FLOW_CORNER)
source flow/libraries.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb

# Views come from the constraints without port drivers, so that no arc counts the driving cell twice.
set ::sdc_ideal_drivers 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name arf_lane_$corner $build_dir/abstract/arf_lane_$corner.lib
# The lane keeps TopMetal1 for its supply straps alone, so the abstract blocks only the shapes in use and
# the top's straps can run over the lane's own straps of the same net.
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/abstract/arf_lane.lef
}

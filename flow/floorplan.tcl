# Floorplan stage: outline, macros, scan flops, pins and power grid

source flow/config.tcl
set corner slow
source flow/libraries.tcl
set_thread_count $thread_count

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
source $rc_settings

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Macros
source flow/macros_$level.tcl
cut_rows -halo_width_x $halo -halo_width_y $halo

# Scan flops, swapped before the power grid
source flow/scan_swap.tcl

# Pins
source flow/pins.tcl

# Power grid
source flow/pdn.tcl

file mkdir $build_dir
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v

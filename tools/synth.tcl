# Synthesis of one level: gatesyn tools/synth.tcl TOP RTL_DIR SDC OUT_DIR [LANE_LIB]
lassign $argv top rtl_dir sdc out_dir lane_lib

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set_thread_count $threads

# Libraries, standard cells first so that they set the units; the cells are the new kit release's
set release [expr {[info exists ::env(KIT_RELEASE_DIR)] ? $::env(KIT_RELEASE_DIR) : "build/kit_update"}]
read_liberty $release/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$top eq "arf_lane"} {
  set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$lane_lib ne ""} {
  read_liberty $lane_lib
}
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

# The release's Liberty marks its banned cells, and the list bars them again by name.
source $release/dont_use.tcl
set_dont_use $banned_cells

# Register naming for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources [lsort [glob -directory $rtl_dir *.sv]]
if {$top eq "arf_top"} {
  read_rtl -top $top -blackbox arf_lane {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# REVISION's tie cells stay, the idle one of each pair too, and their value is not folded into the
# read multiplexer, so that every bit can be changed in metal alone
if {$top eq "arf_top"} {
  set_dont_touch [get_cells u_ring/u_revision]
}

synthesize
report_results
report_cell_usage

file mkdir $out_dir
write_netlist $out_dir/$top.v

# Layout settings of both levels, by stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(FLOW_LEVEL)
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set build_dir $::env(FLOW_BUILD)

# Libraries
# Technology and cell LEF come from the flow's platform copy of the kit, which sign-off reads too: its
# TopVia1 generate rule has another name than the kit's, and a DEF written with the kit's fails to load there.
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C
set macro_suffix(typ) typ_1p20V_25C
if {$level eq "arf_lane"} {
  set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}

# Floorplan
# The lane outline is re-derived from the first synthesis of the full RTL: 32,230 cells, 478,000 um2 of
# cells and 101,000 um2 of macros, 567,000 um2 of cells once placed with scan flops and repair buffers.
# With 15% more from the clock tree and repair, 52% of cells and macros needs a core of 1.44 mm2, so a
# lane is 1,530 x 960 um and the strip, with 30 um channels and 300 um bands, 6,240 x 1,560 um (4:1).
set site CoreSite
set halo 15.0
if {$level eq "arf_lane"} {
  set die_area {0 0 1530 960}
  set core_area {5.28 7.56 1524.48 952.56}
} else {
  set die_area {0 0 6240 1560}
  set core_area {5.28 7.56 6234.72 1553.58}
  set lane_origin_x 15.0
  set lane_origin_y 300.0
  set lane_step 1560.0
  set band_strip 95.0
  set centre_width 1000.0
  set bank_gap 40.0
}

# Targets held by scripts/check_floorplan
set utilization_target 52.0
set utilization_tolerance 6.0

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Power grid
set rail_width 0.44
set strap_layer_h Metal5
set strap_width_h 2.2
set macro_strap_pitch 20.0
set strap_layer_v TopMetal1
set strap_width_v 3.6
# TopMetal1 straps repeat every tenth of the lane step, so a lane's straps line up with the top's at every slot.
set strap_pitch_v 156.0
if {$level eq "arf_lane"} {
  set strap_offset_v 20.0
} else {
  set strap_offset_v 35.0
}

# Routing layers
if {$level eq "arf_lane"} {
  set min_layer Metal2
  set max_layer Metal5
} else {
  set min_layer Metal2
  set max_layer TopMetal1
}

# Placement
set place_density 0.60
set place_seed 1
set scan_chains_lane 2
set scan_chains_top_core 2
set scan_chains_top_ring 1
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Lane views for the top
set lane_abstract_dir [file join [file dirname $build_dir] arf_lane abstract]

# Power grid: rails on Metal1, straps on TopMetal1 (also the supply pins) and Metal5 over the SRAMs;
# TopMetal2 stays free for the chip

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's TopMetal1 straps keep the lanes' pitch and offset, so over each lane they lie on its own
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_v
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width_v -pitch $strap_pitch_v -offset $strap_offset_v
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_v]

# SRAMs: Metal5 straps across their upright Metal4 supply pins. In the lane the rails reach TopMetal1
# through stacked vias, which core straps on Metal5 would block, so Metal5 runs only over the macros.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer $strap_layer_h -width $strap_width_h -pitch $macro_strap_pitch -offset 5.0
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer_h]
add_pdn_connect -grid memories -layers [list $strap_layer_h $strap_layer_v]

if {$level eq "arf_top"} {
  source flow/pdn_lane_straps.tcl
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

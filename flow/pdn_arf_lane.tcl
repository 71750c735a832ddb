# Power grid: rails on Metal1, straps on TopMetal1 (also the supply pins) and Metal5 over the buffer macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_v
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width_v -pitch $strap_pitch_v -offset $strap_offset_v
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_v]

# The rails reach TopMetal1 through stacked vias, which core straps on Metal5 would block, so Metal5
# straps run only over the buffer macros, where they cross the macros' upright Metal4 supply pins.
define_pdn_grid -name buffers -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid buffers -layer $strap_layer_h -width $strap_width_h -pitch $macro_strap_pitch -offset 5.0
add_pdn_connect -grid buffers -layers [list Metal4 $strap_layer_h]
add_pdn_connect -grid buffers -layers [list $strap_layer_h $strap_layer_v]

pdngen

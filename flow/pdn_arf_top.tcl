# Power grid: rails on Metal1, straps on TopMetal1 over the whole strip, Metal5 over the SRAMs; TopMetal2 stays free

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps keep the lanes' pitch and offset, so over each lane they lie on its own supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_v
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width_v -pitch $strap_pitch_v -offset $strap_offset_v
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_v]

# Banks and sine table: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer $strap_layer_h -width $strap_width_h -pitch $macro_strap_pitch -offset 5.0
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer_h]
add_pdn_connect -grid memories -layers [list $strap_layer_h $strap_layer_v]

# Straps over the lanes
# pdngen keeps its straps a spacing away from every pin and obstruction of a fixed block, and it removes
# the straps of a macro grid that no via joins, so it can't lay TopMetal1 over the supply pins of a lane.
# We therefore draw these straps before pdngen, on each pin and out through the halo, and pdngen ends the
# band straps on them.
set layer [[ord::get_db_tech] findLayer $strap_layer_v]
set overlap [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed in [$inst getOrient], and its pins are mapped here for R0 only"
  }
  set origin_x [lindex [$inst getOrigin] 0]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "supply pin [$inst getName]/[$mterm getName] has no net"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $strap_layer_v} {
          continue
        }
        odb::dbSBox_create $wire $layer \
          [expr {$origin_x + [$box xMin]}] [expr {[$outline yMin] - $overlap}] \
          [expr {$origin_x + [$box xMax]}] [expr {[$outline yMax] + $overlap}] STRIPE
      }
    }
  }
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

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

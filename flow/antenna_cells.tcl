# Antenna cells beside each lane input and beside each gate that a lane output drives
# The lane's abstract carries no antenna areas, so the router can't see a long wire into a lane pin or out
# of a lane's driver; a cell at each end protects the gates on both sides.

set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "arf_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend places [$inst getLocation]
        }
      }
    }
    foreach place $places {
      set cell [odb::dbInst_create $block $antenna_master "lane_antenna_$antenna_count"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      incr antenna_count
    }
  }
}
puts "antenna cells: $antenna_count at the lanes' edges"
global_connect
detailed_placement
check_placement

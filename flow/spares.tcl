# Spare cell islands for metal-only fixes
# Islands go in after scan stitching, so that no chain takes a spare flop. Every spare input is tied through
# the island's own tie cells and every output is left open, so a fix changes only metal. Spare gates are
# dont_touch; spare flops stay free, since the tree builder stops on a dont_touch sink, and their clock
# pins join the functional clock net as ordinary leaves of the tree.

set spare_masters {}
foreach {master count} $spare_cells {
  lappend spare_masters $master
}

# Island centres
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set island_points {}
if {$level eq "arf_lane"} {
  lassign $spare_grid columns rows
  set pitch_x [expr {($core_urx - $core_llx) / $columns}]
  set pitch_y [expr {($core_ury - $core_lly) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend island_points [list [expr {$core_llx + ($column + 0.5) * $pitch_x}] [expr {$core_lly + ($row + 0.5) * $pitch_y}]]
    }
  }
} else {
  # Rows along the middle of each band's free height: the south banks' band, the south strip, the
  # north strip and the north banks' band. A point over a block or its halo is dropped.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arf_lane"} {
      set lane_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
      break
    }
  }
  set lane_top [expr {$lane_origin_y + $lane_height}]
  set rows [list \
    [expr {($core_lly + $lane_origin_y - $band_strip_south) / 2.0}] \
    [expr {$lane_origin_y - $band_strip_south / 2.0}] \
    [expr {$lane_top + $band_strip_north / 2.0}] \
    [expr {($lane_top + $band_strip_north + $core_ury) / 2.0}]]
  set columns [expr {int(($core_urx - $core_llx) / $spare_pitch_x)}]
  set margin [expr {$spare_pitch_x / 2.0}]
  foreach y $rows {
    for {set column 0} {$column < $columns} {incr column} {
      lappend island_points [list [expr {$core_llx + $margin + $column * $spare_pitch_x}] $y]
    }
  }
}

# Points over a macro, a lane or their halo are dropped
set kept {}
foreach point $island_points {
  lassign $point x y
  set free 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set reach [expr {$halo + $spare_island_radius}]
    if {$x > [ord::dbu_to_microns [$box xMin]] - $reach && $x < [ord::dbu_to_microns [$box xMax]] + $reach &&
        $y > [ord::dbu_to_microns [$box yMin]] - $reach && $y < [ord::dbu_to_microns [$box yMax]] + $reach} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend kept $point
  }
}
set island_points $kept

# Island contents
set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
set spare_gates {}
set island 0
foreach point $island_points {
  lassign $point centre_x centre_y
  set prefix [format "spare_%02d" $island]
  set members {}
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    set kind [regsub {^sg13g2_} $master_name {}]
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
    }
  }

  # Ties: reset pins high, every other input low, at most $spare_tie_fanout pins a tie cell
  set low_pins {}
  set high_pins {}
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set ties {}
  foreach {kind value pins} [list tielo low $low_pins tiehi high $high_pins] {
    set output [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
    for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
      set index [expr {$start / $spare_tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_$kind] "${prefix}_${kind}_$index"]
      set net [odb::dbNet_create $block "${prefix}_${value}_$index"]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }

  # Rows of at most $spare_island_width um around the centre; legalization makes them exact
  set cells [concat $members $ties]
  set row_height [ord::dbu_to_microns [[[lindex $cells 0] getMaster] getHeight]]
  set x 0.0
  set row 0
  set placed {}
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x + $width > $spare_island_width} {
      set x 0.0
      incr row
    }
    lappend placed [list $inst $x $row]
    set x [expr {$x + $width}]
  }
  set rows_used [expr {$row + 1}]
  foreach entry $placed {
    lassign $entry inst offset row
    set left [expr {$centre_x - $spare_island_width / 2.0 + $offset}]
    set bottom [expr {$centre_y + ($row - $rows_used / 2.0) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus PLACED
  }

  foreach inst $members {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      lappend spare_gates [$inst getName]
    }
  }
  incr island
}
set_dont_touch [get_cells $spare_gates]
puts "spares: $island islands of [llength $spare_masters] kinds, [llength $spare_gates] dont_touch gates"

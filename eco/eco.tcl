# ECO stage: the frozen routed level under the new kit release. Banned cells are swapped in place for
# their drive-2 twins, repair adds only allowed cells in free sites around the locked frozen cells, and
# only the nets whose pins changed are routed again.

source flow/config.tcl
set corner slow
set timing_corners {slow fast}
source eco/libraries.tcl
source flow/slacks.tcl
source flow/parasitics.tcl
set_thread_count $thread_count

# The frozen layout is read from its DEF against the views of this run, so that at the top the lanes
# are the ECO lane's abstract.
set start $::env(ECO_START)
read_def $start
set block [ord::get_db_block]

# Supply connections, which a DEF does not carry: the new buffers and fill need them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$level.$mode.sdc
  foreach timing_corner $timing_corners {
    define_scene ${mode}_$timing_corner -mode $mode -liberty $liberty_of($timing_corner)
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_scene func_slow
source $rc_settings
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $routing_adjustments($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $dont_use_cells $banned_cells]
file mkdir $build_dir/reports

# Frozen instances, fill aside
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  lappend frozen $inst
  set frozen_status([$inst getName]) [$inst getPlacementStatus]
}

# Parasitics of the frozen wires under the new rules
# They are extracted before the swap moves the pins of the wider cells off their wires, with the LEF's
# cut resistances, and the RC settings are read again for repair's estimates.
restore_cut_resistances $tech_lef
write_corner_spefs $extraction_rules $build_dir/start
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $build_dir/start_[lindex [split $scene _] 1].spef
}
source $rc_settings

# Swap of the banned cells
# Each drive-2 twin is one site wider; it keeps the origin and takes the free site east of it that the
# frozen placement left beside every drive-1 cell.
set twin_of {
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set db [ord::get_db]
set swapped {}
foreach inst $frozen {
  set name [[$inst getMaster] getName]
  if {[dict exists $twin_of $name]} {
    set twin [$db findMaster [dict get $twin_of $name]]
    if {![$inst swapMaster $twin]} {
      error "swap of [$inst getName] from $name failed"
    }
    lappend swapped $inst
  }
}
puts "eco: [llength $swapped] banned instances swapped for drive-2 cells"

foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "eco: after swap $scene [scene_slacks $scene]"
}

# Repair around the locked frozen cells
# Frozen cells keep their masters (dont_touch), so repair buffers their nets and sizes only its own cells.
foreach inst $frozen {
  set frozen_touch([$inst getName]) [$inst isDoNotTouch]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design -max_wire_length $max_wire_length($level)
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
source flow/remove_unloaded.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement

# Nets to route again: those of every pin on a swapped or new cell, or moved by repair
set frozen_names {}
foreach inst $frozen {
  if {[$inst getPlacementStatus] ne "NONE"} {
    dict set frozen_names [$inst getName] 1
  }
}
set touched {}
foreach inst [concat $swapped [$block getInsts]] {
  if {$inst in $swapped || ![dict exists $frozen_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# At the top, also every net with a wire over a lane: the top routes across the lanes through their
# free tracks, and the ECO lane's wires there are not the frozen lane's.
if {$level eq "arf_top"} {
  set lane_boxes {}
  set edge [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arf_lane"} {
      set box [$inst getBBox]
      lappend lane_boxes [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
        [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
    }
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set over_lanes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    odb::dbWireShapeItr_begin $shapes $wire
    set over 0
    while {!$over && [odb::dbWireShapeItr_next $shapes $shape]} {
      foreach box $lane_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      dict set touched [$net getName] $net
      incr over_lanes
    }
  }
  puts "eco: $over_lanes nets over the lanes to route again"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
foreach inst $frozen {
  $inst setPlacementStatus $frozen_status([$inst getName])
  $inst setDoNotTouch $frozen_touch([$inst getName])
}
set file [open $build_dir/reports/global_route_summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $file "$scene [scene_slacks $scene]"
}
close $file

# Antennas, detailed route and fill
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -or_seed $route_seed \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

# Reports on the new rules' parasitics, one SPEF for each corner
restore_cut_resistances $tech_lef
write_corner_spefs $extraction_rules $build_dir/eco
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $build_dir/eco_[lindex [split $scene _] 1].spef
}
set file [open $build_dir/reports/eco_summary.txt w]
puts $file "level $level"
puts $file "start $start"
puts $file "swapped [llength $swapped]"
puts $file "rerouted_nets [dict size $touched]"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $build_dir/reports/eco_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $build_dir/reports/eco_hold_$scene.rpt
  puts $file "$scene [scene_slacks $scene]"
}
puts $file "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $file "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt

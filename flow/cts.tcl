# Clock tree stage: tree on the registers, early memory clocks, then repair at the slow and fast corners

source flow/config.tcl
set corner slow
set timing_corners {slow fast}
source flow/libraries.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb

foreach mode {func shift} {
  read_sdc -mode $mode constraints/$level.$mode.sdc
  foreach timing_corner $timing_corners {
    define_scene ${mode}_$timing_corner -mode $mode -liberty $liberty_of($timing_corner)
  }
}
set_mode func
set_scene func_slow
source $rc_settings
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Memory clock pins
# They leave the clock net while the tree is built, so that it balances the registers alone, and join
# an earlier tap afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memory_pins $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# Clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Early taps for the memory clocks
# Each memory hangs on the tree net whose arrival, plus one buffer, lies closest to the registers'
# mean less the lead, with the nearest driver winning among those within 0.1 ns of it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival core_clk func_slow]
set taps [list [list [$block findNet core_clk] "" 0.0]]
set pending [list [$block findNet core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set arrival [rise_arrival [get_pins [$inst getName]/X] func_slow]
    if {[$output getNet] ne "NULL" && $arrival ne ""} {
      lappend taps [list [$output getNet] $output $arrival]
      lappend pending [$output getNet]
    }
  }
}
proc tap_location {tap} {
  lassign $tap net driver arrival
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$driver getAvgXY] found x y
  return [list $x $y]
}
set target [expr {$register_mean - $memory_clock_lead - $memory_buffer_delay}]
puts "memory clocks: register mean $register_mean ns, tap target $target ns, [llength $taps] taps"
set memory_buffers {}
foreach inst $memory_pins {
  set iterm [$inst findITerm A_CLK]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver arrival
    lassign [tap_location $tap] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    set cost [expr {max(abs($arrival - $target) - 0.1, 0.0) * 1e9 + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best net driver arrival
  $iterm connect $net
  lassign [tap_location $best] driver_x driver_y

  # A long unbuffered wire slows the clock edge at the macro, and its hold time grows with that slew
  # (0.7 ns over 950 um at the fast corner), so repeaters stand every $memory_clock_reach um from the pin back.
  set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  set steps [expr {max(1, int(ceil($distance / $memory_clock_reach)))}]
  set load [get_pins [$inst getName]/A_CLK]
  for {set step 0} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [ord::dbu_to_microns [expr {round($pin_x + ($driver_x - $pin_x) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($pin_y + ($driver_y - $pin_y) * $fraction)}]]
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $load -location [list $x $y] \
      -buffer_name memory_clock -net_name memory_clock]
    lappend memory_buffers $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  puts "memory clocks: [$inst getName] on [$net getName] (tap arrival [format %.3f $arrival] ns), $steps buffers over [format %.0f $distance] um"
}
set_dont_touch $memory_buffers
detailed_placement

# Constraints again, with port budgets now against the tree
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$level.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_scene func_slow
estimate_parasitics -placement
foreach inst $memory_pins {
  set pin [get_pins [$inst getName]/A_CLK]
  foreach scene {func_slow func_fast} {
    puts "memory clocks: [get_full_name $pin] at [format %.3f [rise_arrival $pin $scene]] ns in $scene, registers [format %.3f [mean_clock_arrival core_clk $scene]] ns"
  }
}

# Timing repair at both corners
file mkdir $build_dir/reports
repair_design -max_wire_length $max_wire_length($level)
repair_timing -setup -skip_last_gasp
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -format end -slack_max $hold_margin -group_path_count 5000 \
    > $build_dir/reports/cts_hold_before_repair_$scene.rpt
}
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
source flow/remove_unloaded.tcl
detailed_placement
check_placement

# Reports
source flow/slacks.tcl
estimate_parasitics -placement
file mkdir $build_dir/reports
set file [open $build_dir/reports/cts_summary.txt w]
puts $file "level $level"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $build_dir/reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $build_dir/reports/cts_hold_$scene.rpt
  puts $file "$scene [scene_slacks $scene]"
}
puts $file "instances [llength [$block getInsts]]"
close $file

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

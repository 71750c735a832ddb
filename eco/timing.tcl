# Timing of a routed level under the new kit release: extracted again with the new rules, both modes at
# the slow, typical and fast corners, the lanes' port paths apart at the top, and the banned instances

source flow/config.tcl
set timing_corners {slow typ fast}
source eco/libraries.tcl
source flow/slacks.tcl
source flow/parasitics.tcl
set_thread_count $thread_count

set database $::env(ECO_DATABASE)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
read_db $database
set block [ord::get_db_block]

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
source $rc_settings

# Parasitics from the new rules, one SPEF for each corner
restore_cut_resistances $tech_lef
write_corner_spefs $extraction_rules $report_dir/$level
foreach mode {func shift} {
  foreach timing_corner $timing_corners {
    read_spef -corner ${mode}_$timing_corner $report_dir/${level}_$timing_corner.spef
  }
}

# Banned instances
set banned_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr banned_count
  }
}

# Slack in every mode and corner
set scenes {}
foreach mode {func shift} {
  foreach timing_corner $timing_corners {
    lappend scenes ${mode}_$timing_corner
  }
}
set file [open $report_dir/summary.txt w]
puts $file "level $level"
puts $file "database $database"
puts $file "banned_instances $banned_count"
foreach scene $scenes {
  puts $file "$scene [scene_slacks $scene]"
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {fanout capacitance slew} -digits 3 \
    > $report_dir/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 > $report_dir/hold_$scene.rpt
}
puts $file [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $file [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]

# The crossbar's buses into each lane and the merge's out of it, at the slow corner in func
if {$level eq "arf_top"} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $lane/*] {
      set name [get_property $pin lib_pin_name]
      if {[string match scan_* $name] || $name in {core_clk rst_n}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set into [find_timing_paths -path_delay max -scenes func_slow -to $inputs -group_path_count 1]
    set out [find_timing_paths -path_delay max -scenes func_slow -from $outputs -group_path_count 1]
    foreach {direction paths} [list into $into out_of $out] {
      foreach path_end $paths {
        puts $file [format "%s %s setup_ns %s from %s to %s" $lane $direction [sta::format_time [$path_end slack] 3] \
          [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
      }
    }
  }
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts [read [open $report_dir/summary.txt]]

# Hand-off SDC of one level and its read-back, one session a step

source flow/config.tcl
set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corners {slow typ fast}
file mkdir $out_dir $work_dir

proc fail {message} {
  puts "handoff FAIL: $message"
  exit 1
}

proc need_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# Liberty of one corner: cells from the release's folder, memories from it where it has them, else from
# the installed kit, and at the top the lane's hand-off view
proc corner_libraries {corner} {
  global kit macros level corner_suffix macro_suffix
  set lib_dir $::env(HANDOFF_LIB_DIR)
  set cells $lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib
  need_file $cells
  set files [list $cells]
  foreach macro $macros {
    set name ${macro}_$macro_suffix($corner).lib
    if {[file exists $lib_dir/$name]} {
      lappend files $lib_dir/$name
    } else {
      lappend files $kit/sg13g2_sram/lib/$name
    }
  }
  if {$level eq "arf_top"} {
    lappend files $::env(HANDOFF_LANE_DIR)/arf_lane_$corner.lib
  }
  foreach file $files {
    need_file $file
    puts "handoff $corner liberty $file"
  }
  return $files
}

# Worst setup and hold slack of every path group in every scene and of every timed port over the
# scenes, as text for the read-back to compare
proc slack_table {report} {
  global corners
  set table {}
  foreach corner $corners {
    foreach delay {max min} {
      sta::redirect_file_begin $report
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
      sta::redirect_file_end
      set file [open $report]
      set text [read $file]
      close $file
      foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?[0-9.]+)$} $text] {
        lappend table [list $corner $delay $group $slack]
      }
    }
  }
  if {![llength $table]} {
    fail "no path group was timed"
  }
  # Ports that no path times (the supplies, which only the database has) are left out.
  foreach port [get_ports *] {
    set slacks {}
    foreach delay {max min} {
      set slack [get_property $port slack_$delay]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend slacks [list port $delay [get_full_name $port] [format %.3f $slack]]
      }
    }
    lappend table {*}$slacks
  }
  return [lsort $table]
}

proc timing_scenes {spef_dir} {
  global corners level liberty_of
  foreach corner $corners {
    set spef $spef_dir/${level}_$corner.spef
    need_file $spef
    read_spef -name $corner $spef
    define_scene $corner -liberty $liberty_of($corner) -spef $corner
  }
}

set mode $::env(HANDOFF_MODE)
set sdc $out_dir/$level.$mode.sdc
set record $work_dir/$level.$mode.slacks
foreach corner $corners {
  set liberty_of($corner) [corner_libraries $corner]
}

if {$step eq "sdc"} {
  set_thread_count $thread_count
  set database $::env(HANDOFF_DB)
  need_file $database
  foreach corner $corners {
    foreach file $liberty_of($corner) {
      read_liberty $file
    }
  }
  read_db $database
  timing_scenes $out_dir

  # Port budgets follow the routed tree, so the project's constraints are read as after the clock tree
  # and written out resolved, with the reference pins that the mean clock arrival chose.
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set written $work_dir/$level.$mode.written.sdc
  write_sdc -digits 6 $written

  # The writer names the first library read, the slow one, in every set_driving_cell, and a session
  # that loads another corner alone could not find it, so we take the name out.
  set file [open $written]
  set lines {}
  # Driving cells that the constraints give to outputs do nothing and warn at every read, so we leave
  # them out.
  set dropped 0
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[string match "set_driving_cell *" $line]} {
      if {[regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] && [get_property [get_ports $port] direction] eq "output"} {
        incr dropped
        continue
      }
      regsub { -library \S+} $line "" line
    }
    lappend lines $line
  }
  close $file
  file delete $written
  set file [open $sdc w]
  puts $file [join $lines \n]
  close $file

  set slacks [slack_table $work_dir/$level.$mode.written.rpt]
  set file [open $record w]
  puts $file [join $slacks \n]
  close $file
  puts "handoff $level $mode: wrote $sdc ($dropped driving cells on outputs left out), [llength $slacks] slacks"
  exit 0
}

# Read-back in a fresh session on the hand-off netlist: timed at every corner in the writer's timer
# (check), and read alone at the fast corner in plain OpenROAD (parse), which shows that the file names
# no library of another corner.
if {$step in {check parse}} {
  need_file $sdc
  set netlist $out_dir/$level.v
  need_file $netlist

  # Stands alone
  set file [open $sdc]
  set text [read $file]
  close $file
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\M} $line] || [regexp {(^|[\s\{\["])/[A-Za-z0-9_.-]+/} $line]} {
      fail "$sdc line $number sources a file or names a path: $line"
    }
    if {[regexp {^\s*[^#].*\s-library\s} $line]} {
      fail "$sdc line $number names a library of one corner: $line"
    }
  }
  if {![regexp {\mcreate_clock\M} $text]} {
    fail "$sdc creates no clock"
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  if {$level eq "arf_top"} {
    read_lef $::env(HANDOFF_LANE_DIR)/arf_lane.lef
  }
  set read_corners [expr {$step eq "check" ? $corners : "fast"}]
  foreach corner $read_corners {
    foreach file $liberty_of($corner) {
      read_liberty $file
    }
  }
  read_verilog $netlist
  link_design $level
  if {$step eq "check"} {
    timing_scenes $out_dir
  }

  set log $work_dir/$level.$mode.$step.log
  sta::redirect_file_begin $log
  set read_ok [expr {![catch {read_sdc $sdc} message]}]
  sta::redirect_file_end
  if {!$read_ok} {
    fail "$sdc does not read back: $message"
  }
  set file [open $log]
  set warnings [regexp -all -line -nocase {warning|error|not found} [read $file]]
  close $file
  if {$warnings} {
    fail "$sdc reads back with $warnings warnings ($log)"
  }
  if {$step eq "parse"} {
    puts "handoff $level $mode: $sdc reads alone at the fast corner"
    exit 0
  }

  # Same timing as the session that wrote it
  need_file $record
  set file [open $record]
  set written {}
  foreach line [split [string trim [read $file]] \n] {
    dict set written [lrange $line 0 2] [lindex $line 3]
  }
  close $file
  set read_back {}
  foreach line [slack_table $work_dir/$level.$mode.check.rpt] {
    dict set read_back [lrange $line 0 2] [lindex $line 3]
  }
  set differences 0
  foreach key [lsort -unique [concat [dict keys $written] [dict keys $read_back]]] {
    set expected [expr {[dict exists $written $key] ? [dict get $written $key] : "none"}]
    set actual [expr {[dict exists $read_back $key] ? [dict get $read_back $key] : "none"}]
    if {$expected ne $actual} {
      puts "handoff $level $mode $key: written $expected, read back $actual"
      incr differences
    }
  }
  if {$differences} {
    fail "$differences slacks differ after reading $sdc back"
  }
  puts "handoff $level $mode: $sdc reads back alone, [dict size $read_back] group and port slacks as written"
  exit 0
}

fail "unknown HANDOFF_STEP $step"

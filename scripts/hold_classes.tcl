# Hold buffers of a routed level, classed by the endpoint they serve, at the fast corner in both modes.
# Run with the place-and-route command of tools/tools.mk (PNR_RUN) and the flow's environment; the tables go
# to HOLD_CLASSES_DIR, or else to the level's reports.

source flow/config.tcl
set corner fast
source flow/libraries.tcl
set_thread_count $thread_count
set out_dir [expr {[info exists ::env(HOLD_CLASSES_DIR)] ? $::env(HOLD_CLASSES_DIR) : "$build_dir/reports"}]
set spef $build_dir/route_fast.spef
foreach file [list $build_dir/route.odb $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    error "hold classes: missing input $file"
  }
}

read_db $build_dir/route.odb
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$level.$mode.sdc
  define_scene ${mode}_fast -mode $mode -liberty $liberty_of(fast)
  set_mode $mode
  set_propagated_clock [all_clocks]
  lappend scenes ${mode}_fast
}
source $rc_settings

# Parasitics
foreach scene $scenes {
  read_spef -corner $scene $spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "hold classes: no annotation count after reading $spef"
}
# A driver with no net or whose net has no load has no wire to extract (spare outputs, and the lanes'
# unused outputs at the top).
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  set nets [get_nets -quiet -of_objects $object]
  if {![llength $nets] || $nets eq "NULL"} {
    continue
  }
  with_output_to_variable text [list report_net [get_full_name $nets]]
  if {![regexp {Number of loads: 0\y} $text]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "hold classes: [llength $unannotated] loaded drivers without parasitics from $spef, such as [lrange $unannotated 0 4]"
}

# Hold buffers
set buffers [get_cells -quiet hold*]
file mkdir $out_dir
set summary_file $out_dir/hold_classes_$level.txt
if {[llength $buffers] == 0} {
  file delete -force $out_dir/hold_classes_$level.tsv
  set file [open $summary_file w]
  puts $file "level $level: no hold buffers (instances hold*) in $build_dir/route.odb, nothing to classify"
  close $file
  puts "hold classes $level: no hold buffers (instances hold*) in $build_dir/route.odb, nothing to classify"
  exit 0
}

# Pins served by a pin, through buffers and inverters, each with the way to its worst hold path: to a
# timing check (register, memory, partition or output port), or through a logic gate's input
proc served_pins {pin} {
  set found {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [list $port -to]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match sg13g2_* $master] && ![get_property $cell is_sequential]} {
        lappend found [list $load -through]
      } else {
        lappend found [list $load -to]
      }
    }
  }
  return $found
}

# Worst hold path of one scene to an endpoint, or through a gate input, read from the expanded report
# An input port's launch arrival is the clock arrival that its input delay counts from, and an output port's
# capture arrival is that of its reference register.
proc worst_hold_path {scene how pin} {
  with_output_to_variable text {report_checks -path_delay min $how $pin -scenes $scene -format full_clock_expanded -digits 4}
  if {![regexp {Startpoint: (\S+)} $text -> startpoint] || ![regexp {(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    return ""
  }
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    error "hold classes: no data arrival in the report to [get_full_name $pin] in $scene"
  }
  set path [dict create scene $scene startpoint $startpoint slack $slack start_kind port hold_delay 0.0 hold_buffers {}]
  set level 0
  set gates {}
  set data 0
  set previous ""
  foreach line [split [string range $text 0 $split] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
      dict set path launch_arrival [expr {$time - $delay}]
      dict set path launch_gates port
      set data 1
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} {
      continue
    }
    if {!$data && [string first "$startpoint/" $name] == 0} {
      dict set path launch_arrival $time
      dict set path launch_gates [expr {[llength $gates] ? $gates : "free"}]
      if {[string match RM_IHPSG13_* $cell]} {
        dict set path start_kind memory
      } elseif {[string match sg13g2_* $cell]} {
        dict set path start_kind register
      } else {
        dict set path start_kind partition
      }
      set data 1
      continue
    }
    if {!$data} {
      if {[regexp {lgcp} $cell]} {
        lappend gates [list [file dirname $name] $level $time]
      }
      if {$cell ne "in"} {
        incr level
      }
      continue
    }
    if {[regexp {^(hold\d+)/X$} $name -> buffer]} {
      dict set path hold_delay [expr {[dict get $path hold_delay] + $delay}]
      dict lappend path hold_buffers $buffer
    }
    set previous [list $name $cell]
  }
  if {!$data || $previous eq ""} {
    error "hold classes: no launch point in the report to [get_full_name $pin] in $scene"
  }
  lassign $previous endpoint endpoint_cell
  dict set path endpoint $endpoint
  dict set path endpoint_cell $endpoint_cell
  set level 0
  set gates {}
  set capture ""
  foreach line [split [string range $text $split end] \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} {
      continue
    }
    if {[regexp {lgcp} $cell]} {
      lappend gates [list [file dirname $name] $level $time]
    }
    if {$cell ne "in"} {
      incr level
    }
    set capture $time
  }
  if {$capture eq ""} {
    error "hold classes: no capture clock path in the report to [get_full_name $pin] in $scene"
  }
  dict set path capture_arrival $capture
  dict set path crpr 0.0
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    dict set path crpr [expr {-$crpr}]
  }
  dict set path capture_gates [expr {[llength $gates] ? $gates : "free"}]
  if {$endpoint_cell eq "out"} {
    dict set path capture_gates port
  }
  return $path
}

# Register group: the instance or port name without bit indices and register suffix
proc register_group {name} {
  regsub {/[^/]*$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

proc gate_names {gates} {
  if {$gates in {free port}} {
    return $gates
  }
  return [join [lmap gate $gates {lindex $gate 0}] +]
}

# Class of a path, endpoint rules first: memory pin, scan hop, input port, clock gating
proc path_classes {path} {
  set classes {}
  if {[string match RM_IHPSG13_* [dict get $path endpoint_cell]]} {
    lappend classes memory_pin
  }
  if {[string match */SCD [dict get $path endpoint]]} {
    lappend classes scan_hop
  }
  if {[dict get $path start_kind] eq "port"} {
    lappend classes port_capture
  }
  set launch [gate_names [dict get $path launch_gates]]
  set capture [gate_names [dict get $path capture_gates]]
  if {$launch ne "port" && $capture ne "port" && $launch ne $capture} {
    lappend classes gated_to_free
  }
  if {[llength $classes] == 0} {
    lappend classes other
  }
  return $classes
}

proc endpoint_kind {path} {
  set cell [dict get $path endpoint_cell]
  set name [dict get $path endpoint]
  if {$cell eq "out"} {
    return output_port
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return memory
  }
  if {![string match sg13g2_* $cell]} {
    return partition
  }
  return [lindex [split $name /] end]
}

# Worst path of every buffer over its served pins and both modes
set started [clock seconds]
set rows {}
set untimed {}
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set served [served_pins [get_pins -of_objects $buffer -filter "direction == output"]]
  set worst ""
  foreach entry $served {
    lassign $entry pin how
    set key [get_full_name $pin]
    if {![info exists paths($key)]} {
      set paths($key) {}
      foreach scene $scenes {
        set path [worst_hold_path $scene $how $pin]
        if {$path ne ""} {
          lappend paths($key) $path
        }
      }
    }
    foreach path $paths($key) {
      if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    lappend untimed $name
    continue
  }
  set classes [path_classes $worst]
  set master [get_lib_cells -of_objects $buffer]
  lappend rows [dict create buffer $name cell [get_name $master] area [get_property $master area] \
    served [llength $served] class [lindex $classes 0] rules [join $classes +] kind [endpoint_kind $worst] \
    on_path [expr {$name in [dict get $worst hold_buffers] ? "yes" : "no"}] \
    difference [expr {[dict get $worst capture_arrival] - [dict get $worst launch_arrival]}] \
    unbuffered [expr {[dict get $worst slack] - [dict get $worst hold_delay]}] {*}$worst]
}
puts "hold classes $level: [llength $buffers] hold buffers, [llength [array names paths]] served pins traced in [expr {[clock seconds] - $started}] s"
if {[llength $rows] == 0} {
  error "hold classes: none of the [llength $buffers] hold buffers serves a pin with a hold check"
}

# One row per buffer
set rows [lsort -real -index 0 [lmap row $rows {list [dict get $row unbuffered] $row}]]
set rows [lmap row $rows {lindex $row 1}]
set file [open $out_dir/hold_classes_$level.tsv w]
puts $file [join {buffer cell area_um2 served_pins class rules_met mode scene endpoint endpoint_kind startpoint start_kind \
  launch_gates capture_gates launch_arrival_ns capture_arrival_ns arrival_difference_ns pessimism_removed_ns slack_ns \
  hold_buffers_on_path hold_buffer_delay_ns unbuffered_slack_ns buffer_on_path} \t]
foreach row $rows {
  dict with row {
    puts $file [join [list $buffer $cell [format %.2f $area] $served $class $rules [lindex [split $scene _] 0] $scene \
      $endpoint $kind $startpoint $start_kind [gate_names $launch_gates] [gate_names $capture_gates] [format %.4f $launch_arrival] \
      [format %.4f $capture_arrival] [format %.4f $difference] [format %.4f $crpr] [format %.4f $slack] [llength $hold_buffers] \
      [format %.4f $hold_delay] [format %.4f $unbuffered] $on_path] \t]
  }
}
foreach name $untimed {
  puts $file [join [list $name [get_name [get_lib_cells -of_objects [get_cells $name]]] "" "" untimed] \t]
}
close $file

# Summary by class
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc spread {values} {
  set values [lsort -real $values]
  return [format "%7.3f %7.3f %7.3f" [lindex $values 0] [median $values] [lindex $values end]]
}

set lines {}
lappend lines "level $level, fast corner, modes func and shift, SPEF $spef"
lappend lines "[llength $buffers] hold buffers, [llength $rows] with a timed path, [llength $untimed] untimed[expr {[llength $untimed] ? ": [lrange $untimed 0 9]" : ""}]"
lappend lines ""
lappend lines "class          buffers  endpoints  area_um2   difference min/med/max (ns)   unbuffered slack min/med/max (ns)   unbuffered < 0"
set total_area 0.0
foreach class {memory_pin scan_hop port_capture gated_to_free other} {
  set members {}
  foreach row $rows {
    if {[dict get $row class] eq $class} {
      lappend members $row
    }
  }
  if {[llength $members] == 0} {
    lappend lines [format "%-14s %7d" $class 0]
    continue
  }
  set area [tcl::mathop::+ {*}[lmap row $members {dict get $row area}]]
  set total_area [expr {$total_area + $area}]
  set endpoints [llength [lsort -unique [lmap row $members {dict get $row endpoint}]]]
  set failing [tcl::mathop::+ {*}[lmap row $members {expr {[dict get $row unbuffered] < 0}}]]
  lappend lines [format "%-14s %7d %10d %9.1f   %s         %s   %14d" $class [llength $members] $endpoints $area \
    [spread [lmap row $members {dict get $row difference}]] [spread [lmap row $members {dict get $row unbuffered}]] $failing]
}
lappend lines [format "%-14s %7d %10s %9.1f" all [llength $rows] "" $total_area]
if {[llength [lsearch -all [lmap row $rows {dict get $row start_kind}] partition]]} {
  lappend lines "A path from a partition starts at its clock pin; the partition's own clock tree lies inside its model's delay."
}

# Endpoint kinds and overlapping rules
lappend lines ""
lappend lines "buffers by class, start kind and endpoint kind"
set kinds [dict create]
foreach row $rows {
  dict incr kinds "[dict get $row class] [dict get $row start_kind] to [dict get $row kind]"
}
foreach {key count} [lsort -stride 2 -index 0 $kinds] {
  lappend lines [format "  %-36s %6d" $key $count]
}
lappend lines "buffers whose worst path meets more than one rule (the first named sets the class)"
set overlaps [dict create]
foreach row $rows {
  if {[string first + [dict get $row rules]] >= 0} {
    dict incr overlaps [dict get $row rules]
  }
}
foreach {key count} $overlaps {
  lappend lines [format "  %-36s %6d" $key $count]
}

# Clock gates on the buffered paths
# Each register counts under its innermost gate, or under free; the arrivals are those of the paths, early
# at a launch register and late at a capture register.
lappend lines ""
lappend lines "clock gates on the buffered paths: tree level (buffers above the gate), earliest arrival at its output (ns),"
lappend lines "buffers and median clock arrival (ns) at the registers behind it as launch and as capture, classes"
lappend lines "mean register clock arrival in func_fast: [format %.3f [mean_clock_arrival core_clk func_fast]] ns"
lappend lines [format "  %-48s %5s %7s %6s %7s %6s %7s  %s" gate level arrival launch median capture median classes]
set gate_rows [dict create]
foreach row $rows {
  foreach side {launch capture} {
    set gates [dict get $row ${side}_gates]
    if {$gates eq "port" || ($side eq "launch" && [dict get $row start_kind] ne "register") ||
        ($side eq "capture" && [dict get $row kind] in {memory partition output_port})} {
      continue
    }
    if {$gates eq "free"} {
      set gates {{free "" ""}}
    }
    lassign [lindex $gates end] gate_name tree_level arrival
    if {![dict exists $gate_rows $gate_name]} {
      dict set gate_rows $gate_name [dict create tree_level $tree_level arrival $arrival launch {} capture {} classes {}]
    }
    set gate [dict get $gate_rows $gate_name]
    dict lappend gate $side [dict get $row ${side}_arrival]
    dict lappend gate classes [dict get $row class]
    if {$arrival ne "" && $arrival < [dict get $gate arrival]} {
      dict set gate arrival $arrival
    }
    dict set gate_rows $gate_name $gate
  }
}
foreach gate_name [lsort [dict keys $gate_rows]] {
  set gate [dict get $gate_rows $gate_name]
  set arrival [dict get $gate arrival]
  if {$arrival ne ""} {
    set arrival [format %.3f $arrival]
  }
  set columns [list $gate_name [dict get $gate tree_level] $arrival]
  foreach side {launch capture} {
    set values [dict get $gate $side]
    if {[llength $values]} {
      lappend columns [llength $values] [format %.3f [median $values]]
    } else {
      lappend columns 0 ""
    }
  }
  lappend columns [join [lsort -unique [dict get $gate classes]] ,]
  lappend lines [format "  %-48s %5s %7s %6d %7s %6d %7s  %s" {*}$columns]
}

# Register groups of every class, launch to capture
foreach class {gated_to_free scan_hop port_capture memory_pin other} {
  set pairs [dict create]
  foreach row $rows {
    if {[dict get $row class] ne $class} {
      continue
    }
    set key [list [register_group [dict get $row startpoint]] [gate_names [dict get $row launch_gates]] \
      [register_group [dict get $row endpoint]] [gate_names [dict get $row capture_gates]]]
    dict lappend pairs $key [dict get $row difference]
  }
  if {[dict size $pairs] == 0} {
    continue
  }
  lappend lines ""
  lappend lines "$class register groups, launch (gate) to capture (gate): buffers, median arrival difference (ns)"
  set ranked [lsort -integer -decreasing -index 1 [lmap {key values} $pairs {list $key [llength $values] [median $values]}]]
  foreach entry [lrange $ranked 0 24] {
    lassign $entry key count difference
    lassign $key launch_group launch_gate capture_group capture_gate
    lappend lines [format "  %5d %7.3f  %s (%s) -> %s (%s)" $count $difference $launch_group $launch_gate $capture_group $capture_gate]
  }
  if {[llength $ranked] > 25} {
    lappend lines "  ... [expr {[llength $ranked] - 25}] more pairs in hold_classes_$level.tsv"
  }
}

# Worst unbuffered paths, one per endpoint
lappend lines ""
lappend lines "worst unbuffered paths: unbuffered slack, slack, hold buffer delay, arrival difference (ns), class, scene, start -> end"
set seen {}
set listed 0
foreach row $rows {
  set key "[dict get $row startpoint] [dict get $row endpoint] [dict get $row scene]"
  if {$key in $seen} {
    continue
  }
  lappend seen $key
  lappend lines [format "  %7.3f %7.3f %6.3f %7.3f  %-13s %-10s %s -> %s" [dict get $row unbuffered] [dict get $row slack] \
    [dict get $row hold_delay] [dict get $row difference] [dict get $row class] [dict get $row scene] \
    [dict get $row startpoint] [dict get $row endpoint]]
  if {[incr listed] == 10} {
    break
  }
}

set file [open $summary_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

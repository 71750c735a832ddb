# Clock arrivals of a routed level in func at one corner, functional registers apart from the shifted groups
# Run with the place-and-route command of tools/tools.mk (PNR_RUN), with FLOW_LEVEL, FLOW_BUILD, FLOW_CORNER
# and CLOCK_SKEW_TABLE (the table to write) set.

source flow/config.tcl
set corner $::env(FLOW_CORNER)
source flow/libraries.tcl
set table_path $::env(CLOCK_SKEW_TABLE)
set spef $build_dir/route_$corner.spef
foreach file [list $build_dir/route.odb $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    error "clock skew: missing input $file"
  }
}

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $rc_settings
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# Parasitics on every clock net
# A clock net without parasitics would time as a bare pin-to-pin hop, so it stops the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "clock skew: no annotation count after reading $spef"
}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [llength [get_pins -quiet $name]] && [sta::is_clock [get_pins $name]]} {
    error "clock skew: clock driver $name has no parasitics in $spef"
  }
}

source flow/clock_sinks.tcl
set shifted [shifted_clock_groups $block $level]

# Clock network from the port, one sink a clock pin: {pin kind group net}
set sinks {}
foreach sink [core_clock_sinks $block $shifted] {
  lassign $sink iterm kind group
  lappend sinks [list [sink_pin_name $iterm] $kind $group [[$iterm getNet] getName]]
}

# Every rising-edge register of core_clk must have been reached from the port.
# The database escapes brackets in names and the timer does not, so both are compared without escapes.
set reached [dict create]
foreach sink $sinks {
  dict set reached [string map {\\ ""} [lindex $sink 0]] 1
}
set missed {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
  set inst [get_cells -of_objects $pin]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {[is_clock_gate_master $master] || [string match RM_IHPSG13_* $master]} {
    continue
  }
  set name [string map {\\ ""} [get_full_name $pin]]
  if {![dict exists $reached $name]} {
    lappend missed $name
  }
}
if {[llength $missed] > 0} {
  error "clock skew: [llength $missed] registers of core_clk not reached from its port, such as [lrange $missed 0 4]"
}

# Arrivals by group
# The functional registers are also split by whether spare flops joined their leaf net (kind subset),
# since the spares' load slows those leaves.
set spare_leaves [dict create]
foreach sink $sinks {
  lassign $sink pin_name kind group net_name
  if {$group eq "spare flops on leaves"} {
    dict set spare_leaves $net_name 1
  }
}
set arrivals [dict create]
set kinds [dict create]
foreach sink $sinks {
  lassign $sink pin_name kind group net_name
  if {$group eq ""} {
    if {$kind eq "register"} {
      set group functional
    } else {
      error "clock skew: $pin_name belongs to no group"
    }
  }
  set arrival [rise_arrival $pin_name]
  dict lappend arrivals $group [list $pin_name $arrival]
  dict set kinds $group $kind
  if {$group eq "functional"} {
    set subset [expr {[dict exists $spare_leaves $net_name] ? "on" : "off"}]
    set subset "functional $subset spare leaves"
    dict lappend arrivals $subset [list $pin_name $arrival]
    dict set kinds $subset subset
  }
}
if {![dict exists $arrivals functional]} {
  error "clock skew: no functional register on core_clk"
}
dict for {name entry} $shifted {
  if {![dict exists $arrivals $name]} {
    error "clock skew: no register or pin behind $name"
  }
}

proc mean_of {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}
set functional_mean [mean_of [dict get $arrivals functional]]

# Spare flops against their neighbours
# Each spare flop must hang on a leaf net that also clocks a functional register, and its arrival must lie
# within the range of the functional registers within $spare_reach um (Manhattan, between clock pins) of
# it. One row a spare; scripts/check_targets.py holds the fast corner's rows to the rule.
proc pin_point {pin_name} {
  global block
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  return [clock_pin_point [[$block findInst $inst_name] findITerm $pin]]
}
set functional_points {}
foreach entry [dict get $arrivals functional] {
  lassign $entry pin_name arrival
  lappend functional_points [concat [pin_point $pin_name] $arrival]
}
set leaf_functional [dict create]
foreach sink $sinks {
  lassign $sink pin_name kind group net_name
  if {$group eq "" && $kind eq "register"} {
    dict incr leaf_functional $net_name
  }
}
set spare_columns {level corner spare_pin group leaf_net leaf_functional arrival_ns near_count near_min_ns near_max_ns}
set spare_lines [list [join $spare_columns \t]]
foreach sink $sinks {
  lassign $sink pin_name kind group net_name
  if {$kind ne "register" || ![string match "spare flops *" $group]} {
    continue
  }
  lassign [pin_point $pin_name] x y
  set arrival [rise_arrival $pin_name]
  lassign [neighbour_range $x $y $functional_points $spare_reach] near_count near_min near_max
  set leaf_count [expr {[dict exists $leaf_functional $net_name] ? [dict get $leaf_functional $net_name] : 0}]
  lappend spare_lines [join [list $level $corner [string map {\\ ""} $pin_name] [string map {" " _} $group] $net_name $leaf_count \
    [format %.4f $arrival] $near_count [expr {$near_count ? [format %.4f $near_min] : "-"}] \
    [expr {$near_count ? [format %.4f $near_max] : "-"}]] \t]
}
set spare_path [file rootname $table_path]_spares.tsv
set stream [open $spare_path.partial w]
puts $stream [join $spare_lines \n]
close $stream
file rename -force $spare_path.partial $spare_path

# Table
# Times in ns from the clock port's edge, midway between early and late; offset is a group's mean less
# the functional registers' mean, and shift is the clock tree stage's aim where flow/config.tcl names one.
set columns {level corner group kind count mean_ns earliest_ns latest_ns spread_ns offset_ns shift_ns earliest_pin latest_pin}
set lines [list [join $columns \t]]
set order [concat functional [lsort [lsearch -all -inline -not -exact [dict keys $arrivals] functional]]]
foreach group $order {
  set entries [lsort -real -index 1 [dict get $arrivals $group]]
  set mean [mean_of $entries]
  set shift [expr {[dict exists $shifted $group] ? [format %.3f [lindex [dict get $shifted $group] 1]] : "-"}]
  lassign [lindex $entries 0] first_pin first
  lassign [lindex $entries end] last_pin last
  set offset [expr {$group eq "functional" ? 0.0 : $mean - $functional_mean}]
  lappend lines [join [list $level $corner [string map {" " _ \\ ""} $group] [dict get $kinds $group] [llength $entries] \
    [format %.4f $mean] [format %.4f $first] [format %.4f $last] [format %.4f [expr {$last - $first}]] \
    [format %.4f $offset] $shift [string map {\\ ""} $first_pin] [string map {\\ ""} $last_pin]] \t]
}
file mkdir [file dirname $table_path]
set stream [open $table_path.partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $table_path.partial $table_path
puts [join $lines \n]

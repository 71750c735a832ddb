# Metal-only fix: a gate-level patch wired into the spare islands of the routed level

source flow/config.tcl
set corner slow
set timing_corners {slow fast}
source flow/libraries.tcl
set_thread_count $thread_count
set fix_dir $::env(FLOW_FIX_DIR)
set patch_file $::env(FLOW_PATCH)
set start_time [clock seconds]

read_db $build_dir/route.odb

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
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
file mkdir $fix_dir/reports

# Cells before the fix
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

# Patch rows
# Names are those of the database; bus brackets may be written plain or escaped. A net is named, or
# given as INSTANCE/PIN for the net on that pin before the fix.
set rows {}
set file [open $patch_file]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "$patch_file:$line_number: expected instance, pin and net"
  }
  lassign $fields inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$patch_file:$line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$patch_file:$line_number: $inst_name has no pin $pin_name"
  }
  # A net may be named by a pin that is on it before the fix, since repair names nets anew in each build.
  if {[regexp {^(.+)/([^/]+)$} $net_name -> on_inst on_pin]} {
    set on [$block findInst $on_inst]
    if {$on eq "NULL" || [$on findITerm $on_pin] eq "NULL" || [[$on findITerm $on_pin] getNet] eq "NULL"} {
      error "$patch_file:$line_number: no net on pin $net_name"
    }
    set net_name [[[$on findITerm $on_pin] getNet] getName]
  }
  if {$net_name ne "-" && ![string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
    error "$patch_file:$line_number: no net $net_name (new nets are named eco_*)"
  }
  lappend rows [list $inst $iterm $net_name]
}
close $file
if {[llength $rows] == 0} {
  error "$patch_file holds no rows"
}

# Spares in use
# Only the spares that the patch wires lose dont_touch, which would stop their rewiring; the others keep it
# for later fixes.
set used_spares {}
set lifted {}
foreach row $rows {
  set inst [lindex $row 0]
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_spares} {
    lappend used_spares [$inst getName]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch false
      lappend lifted [$inst getName]
    }
  }
}
puts "metal_fix: [llength $rows] pins on [llength $used_spares] spares: $used_spares"

# REVISION tie cells that the patch rewires lose dont_touch for the rewiring and get it back after
set revision_ties {}
foreach row $rows {
  set inst [lindex $row 0]
  if {[string match u_ring.u_revision.* [$inst getName]] && [$inst isDoNotTouch] && $inst ni $revision_ties} {
    $inst setDoNotTouch false
    lappend revision_ties $inst
  }
}

# Nets of a pin, as wired and past the tree's buffers
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [[$iterm getNet] getName]
}

# The source is a clock gate's output, a port, a tie or a logic output, marked when an odd number of
# inverters lies between.
proc pin_source {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "inverted [$net getName]" : [$net getName]}]
}

# Registers whose Q nets the patch rewires, with their clock and reset before the fix
set replaced [dict create]
foreach row $rows {
  set net [$block findNet [lindex $row 2]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$register getMaster] findMTerm CLK] ne "NULL" &&
        ![string match spare_* [$register getName]]} {
      set register_name [string map {\\ ""} [$register getName]]
      dict set replaced [$net getName] [list $register_name [pin_net $register CLK] [pin_source $register CLK] \
        [pin_net $register RESET_B] [pin_source $register RESET_B]]
    }
  }
}

# Routing settings of the routing stage
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $routing_adjustments($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental

# Rewiring
# Every pin leaves its net first, so that a driver is never joined to a net that still has its old one.
set changed_nets {}
foreach row $rows {
  lassign $row inst iterm net_name
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[$net getName] ni $changed_nets} {
      lappend changed_nets [$net getName]
    }
    $iterm disconnect
  }
}
foreach row $rows {
  lassign $row inst iterm net_name
  if {$net_name eq "-"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal_fix: new net $net_name"
  }
  $iterm connect $net
  if {[$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
}

# Spare flops in a register's place
# A spare flop must take its clock and reset from where the register it replaces took them. Leaves of
# one clock differ, so each pin is followed up through the tree's buffers. A spare on a gated leaf would
# otherwise pass here and fail only in gate-level simulation and equivalence.
foreach name $used_spares {
  set spare [$block findInst $name]
  set net_name [pin_net $spare Q]
  if {[[$spare getMaster] findMTerm CLK] eq "NULL" || ![dict exists $replaced $net_name]} {
    continue
  }
  lassign [dict get $replaced $net_name] register clock clock_source reset reset_source
  foreach pin {CLK RESET_B} base [list $clock $reset] source [list $clock_source $reset_source] {
    if {$base ne "-" && [pin_source $spare $pin] ne $source} {
      error "spare $name in the place of $register has $pin on [pin_net $spare $pin] from [pin_source $spare $pin],\
        the register on $base from $source"
    }
  }
}

# Drivers and loads of the changed nets
# One driver each and at most the kit's fanout limit of 8 loads, as on every other net of the level. An
# island's tie net, or that of a REVISION tie cell, may lose all its loads to the fix, since the tie cell
# stays in the base layers.
set fanout_limit 8
set idle_ties {}
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers == 1 && $loads == 0} {
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [[$iterm getInst] getName]
      }
    }
    if {[regexp {^spare_[0-9]+_tie(lo|hi)_[0-9]+$} $tie] || [string match u_ring.u_revision.* $tie]} {
      lappend idle_ties $tie
      continue
    }
  }
  if {$drivers != 1 || $loads == 0 || $loads > $fanout_limit} {
    error "net $net_name has $drivers drivers and $loads loads after the patch"
  }
}

# Old wires of the changed nets
set destroyed 0
foreach net_name $changed_nets {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal_fix: [llength $changed_nets] nets changed, $destroyed wires removed"
foreach inst $revision_ties {
  $inst setDoNotTouch true
}

global_route -end_incremental

# Detailed route
# Antennas are cured by metal bridges alone, since a diode in a freed filler site, or any repeater,
# changes the base layers.
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -or_seed $route_seed \
  -bridge_antennas -output_drc $fix_dir/reports/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $fix_dir/reports/antenna.rpt]
set route_errors [expr {[file exists $fix_dir/reports/route_drc.rpt] ? [file size $fix_dir/reports/route_drc.rpt] : 0}]

# Cells after the fix
set places_after [cell_places $block]
set differences {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend differences "$name changed from {$place} to {[dict get $places_after $name]}"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "$name added"
  }
}
set free_spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL" &&
      [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} && ![$inst isDoNotTouch]} {
    lappend free_spare_gates [$inst getName]
  }
}

write_db $fix_dir/route.odb
write_def $fix_dir/route.def
write_verilog $fix_dir/route.v

# Reports on extracted parasitics, one SPEF for each corner
source flow/parasitics.tcl
source flow/slacks.tcl
restore_cut_resistances $tech_lef
write_corner_spefs $extraction_rules $fix_dir/route
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $fix_dir/route_[lindex [split $scene _] 1].spef
}
set file [open $fix_dir/reports/metal_fix_summary.txt w]
puts $file "level $level"
puts $file "patch $patch_file"
puts $file "spares_used [llength $used_spares] $used_spares"
puts $file "dont_touch_lifted [llength $lifted] $lifted"
puts $file "nets_changed [llength $changed_nets] $changed_nets"
puts $file "ties_without_loads [llength $idle_ties] $idle_ties"
puts $file "cells_changed [llength $differences]"
puts $file "antenna_violations $antenna_violations"
puts $file "route_report_bytes $route_errors"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $fix_dir/reports/route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $fix_dir/reports/route_hold_$scene.rpt
  puts $file "$scene [scene_slacks $scene]"
}
puts $file "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"

# New paths
# The worst setup and hold through each net that the patch created, against the hold reserve that the
# base keeps for metal-only fixes.
set hold_reserve 0.030
set paths [open $fix_dir/reports/new_paths.txt w]
puts $paths [format "%-28s %12s %12s %12s %12s %s" net setup_slow hold_slow hold_fast reserve_used hold_endpoint]
foreach net_name [lsort $changed_nets] {
  if {![string match eco_* $net_name]} {
    continue
  }
  set net [get_nets $net_name]
  # A revision bit whose multiplexer has both inputs on one tie value is a constant, and has no path.
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set value [sta::pin_sim_logic_value $driver]
  if {$value in {0 1}} {
    puts $paths [format "%-28s %12s %12s %12s %12s %s" $net_name - - - - "constant $value"]
    continue
  }
  set slacks {}
  foreach {scene delay} {func_slow max func_slow min func_fast min} {
    set worst [lindex [find_timing_paths -through $net -path_delay $delay -scenes $scene] 0]
    if {$worst eq ""} {
      error "no timed path through $net_name in $scene"
    }
    lappend slacks [get_property $worst slack]
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  lassign $slacks setup hold_slow hold_fast
  set used [expr {max(0.0, $hold_reserve - min($hold_slow, $hold_fast))}]
  puts $paths [format "%-28s %12.3f %12.3f %12.3f %12.3f %s" $net_name $setup $hold_slow $hold_fast $used $endpoint]
}
close $paths
puts $file "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
puts $file "run_time_s [expr {[clock seconds] - $start_time}]"
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $fix_dir/reports/route_electrical.rpt
foreach difference [lrange $differences 0 9] {
  puts "metal_fix: $difference"
}

# A fix that moved a cell, left antennas or left routing faults is no metal-only fix
if {[llength $differences] > 0 || $antenna_violations > 0 || $route_errors > 0 ||
    [lsort $free_spare_gates] ne [lsort $lifted]} {
  puts "metal_fix: FAIL, [llength $differences] cells changed, $antenna_violations antenna violations,\
    $route_errors bytes of routing faults, spare gates without dont_touch: $free_spare_gates"
  exit 1
}
puts "metal_fix: PASS"

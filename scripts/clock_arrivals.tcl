# Clock arrivals (midway between early and late) at the registers of a routed level in func at one corner: the spread and its ends, and
# the port registers against the mean arrival that the port budgets count from.
# Run with the place-and-route command of tools/tools.mk (PNR_RUN), with FLOW_LEVEL=arf_top
# FLOW_BUILD=build/flow/arf_top FLOW_CORNER=slow set.

source flow/config.tcl
set corner $::env(FLOW_CORNER)
source flow/libraries.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $rc_settings
set_propagated_clock [all_clocks]
read_spef $build_dir/route_$corner.spef

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set mean [mean_clock_arrival core_clk]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  set cell [get_lib_cells -of_objects $inst]
  if {![get_property $cell is_sequential] || [string match *lgcp* [get_name $cell]]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock pin with a core_clk arrival"
}
set arrivals [lsort -real -index 1 $arrivals]
puts [format "arrivals %s %s: %d registers, mean %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns" \
  $level $corner [llength $arrivals] $mean [lindex $arrivals 0 1] [lindex $arrivals 0 0] \
  [lindex $arrivals end 1] [lindex $arrivals end 0] [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]
foreach entry [lrange $arrivals 0 4] {
  puts [format "early %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $arrivals end-4 end] {
  puts [format "late %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}

# Port registers: those that a port reaches or that reach a port
set port_registers {}
# Clock and scan ports aside, since they reach every register
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend inputs $port
  }
}
foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only]] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only]] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_registers [lsort -unique $port_registers]
set offsets {}
foreach entry $arrivals {
  set register [file dirname [lindex $entry 0]]
  if {$register in $port_registers} {
    lappend offsets [expr {[lindex $entry 1] - $mean}]
  }
}
set offsets [lsort -real $offsets]
if {[llength $offsets] > 0} {
  puts [format "port registers %s %s: %d, from %.3f to %.3f ns against the mean" $level $corner \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}

# Pins: output side and south calibration on the south edge, the rest on the north edge, clear of the buffer macros

set buffer_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set buffer_east [expr {max($buffer_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set pin_start [expr {$buffer_east + $halo}]
set pin_end [expr {$core_urx - 5.0}]

set south_pins {cal_south* out_valid out_data* out_gate* out_bin* out_last}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  set south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set south 1 }
  }
  if {!$south} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$pin_start-$pin_end
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$pin_start-$pin_end
# Pins stand at least four Metal2 tracks apart: at the default two, the top's wires into neighbouring
# pins broke Metal2 spacing at the lanes' south edges (75 places).
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 4 -min_distance_in_tracks

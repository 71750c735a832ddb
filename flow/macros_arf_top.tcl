# Lanes west to east, calibration banks in the north and south bands, sine table in the north centre

proc instances_of {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set lanes [instances_of $block arf_lane]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]: $lanes"
}
set index 0
foreach name $lanes {
  place_macro -macro_name $name -location [list [expr {$lane_origin_x + $index * $lane_step}] $lane_origin_y] -orientation R0 -exact
  incr index
}
set lane_height [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getMaster] getHeight]]

# Banks sort by the number after "bank" in their names, so bank b lands in its own slot.
set banks {}
foreach name [instances_of $block RM_IHPSG13_1P_512x64*] {
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
    lappend banks [list $number $name]
  } else {
    lappend banks [list [llength $banks] $name]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected eight calibration banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0 1]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set centre_left [expr {$centre_x - $centre_width / 2.0}]
set centre_right [expr {$centre_x + $centre_width / 2.0}]
set slot_x [list \
  [expr {$centre_left - 2 * $bank_width - $bank_gap}] \
  [expr {$centre_left - $bank_width}] \
  $centre_right \
  [expr {$centre_right + $bank_width + $bank_gap}]]
set north_y [expr {$lane_origin_y + $lane_height + $band_strip_north}]
set south_y [expr {$lane_origin_y - $band_strip_south - $bank_height}]
foreach entry $banks {
  lassign $entry number name
  set slot [expr {$number % 4}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $south_y] -orientation MX -exact
  }
}

set sine [instances_of $block RM_IHPSG13_1P_256x32*]
set sine_master [[$block findInst $sine] getMaster]
set sine_width [ord::dbu_to_microns [$sine_master getWidth]]
set sine_height [ord::dbu_to_microns [$sine_master getHeight]]
place_macro -macro_name $sine -location [list [expr {$centre_x - $sine_width / 2.0}] [expr {$core_ury - $sine_height}]] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

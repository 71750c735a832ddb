# Buffer macros on the west side, both facing open core

set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 2} {
  error "expected two buffer macros, found [llength $buffers]: $buffers"
}
set ping [lindex $buffers 0]
set pong [lindex $buffers 1]
foreach name $buffers {
  if {[string match *ping* $name]} { set ping $name }
  if {[string match *pong* $name]} { set pong $name }
}

set height [ord::dbu_to_microns [[[$block findInst $ping] getMaster] getHeight]]
place_macro -macro_name $ping -location [list $core_llx [expr {$core_ury - $height}]] -orientation R0 -exact
place_macro -macro_name $pong -location [list $core_llx $core_lly] -orientation MX -exact
foreach name $buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

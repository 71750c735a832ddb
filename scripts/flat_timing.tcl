# Flat timing of arf_top with its four lanes linked as modules, in one mode and corner; exits 1 on a miss

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
  puts "flat FAIL: $message"
  exit 1
}

# Inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
# A SPEF path may hold CORNER, for the corner's own file.
set lane_spef [string map [list CORNER $corner] $::env(FLAT_LANE_SPEF)]
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set report_dir $::env(FLAT_REPORT_DIR)
set sdc constraints/arf_top.$mode.sdc
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C view.
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# The new kit release's cell views; FLAT_CELL_LIBS names another folder of them.
set cell_lib_dir [expr {[info exists ::env(FLAT_CELL_LIBS)] ? $::env(FLAT_CELL_LIBS) : "build/kit_update/lib"}]
set liberty_files [list $cell_lib_dir/sg13g2_stdcell_$cell_suffix.lib]
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend liberty_files $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
foreach file [concat $liberty_files [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
file mkdir $report_dir
set tag flat_${mode}_$corner

# Libraries
foreach file $liberty_files {
  read_liberty $file
}

# Netlists
# No view of the lane is read, so every lane instance links to its netlist module.
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design arf_top]} {
  fail "link_design failed"
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "arf_lane" || ![get_property $cell is_hierarchical]} {
    fail "$lane is not a hierarchical arf_lane"
  }
}
puts "$tag: [llength [get_cells -hierarchical *]] instances, lanes from $lane_netlist, top from $top_netlist, cells from $cell_lib_dir"

# Parasitics
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
report_parasitic_annotation -report_unannotated > $report_dir/${tag}_annotation.rpt
set annotation [read [set file [open $report_dir/${tag}_annotation.rpt]]]
close $file
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fail "no annotation counts in $report_dir/${tag}_annotation.rpt"
}

# A driver with no net or whose net has no load (a spare's output) has no wire to extract, so it is
# listed apart and passes.
set unannotated {}
set loadless {}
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
    lappend loadless $name
    continue
  }
  with_output_to_variable text [list report_net [get_full_name $nets]]
  if {[regexp {Number of loads: 0\y} $text]} {
    lappend loadless $name
  } else {
    lappend unannotated $name
  }
}
if {[llength $loadless]} {
  puts "$tag: [llength $loadless] drivers without loads and without parasitics: [lrange $loadless 0 9]"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 4]"
}

# Constraints of the mode, on the propagated trees of both levels
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup and hold
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/${tag}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_electrical.rpt
# Endpoints near failing, by the levels that their paths start and end in
# Boundary paths are the ones that only this run times with both trees, so each kind gets its own figure.
proc level_of {pin} {
  if {[regexp {^u_lane[0-3]/} [get_full_name $pin]]} {
    return lane
  }
  return top
}
set window 0.5
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
    set kind "[level_of [get_property $path startpoint]] to [level_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    if {$slack < 0} {
      dict incr failing $kind
    }
  }
  set line "$tag $check by level:"
  foreach kind {"top to top" "top to lane" "lane to top" "lane to lane"} {
    if {[dict exists $worst $kind]} {
      set count [expr {[dict exists $failing $kind] ? [dict get $failing $kind] : 0}]
      append line [format " %s worst %.3f ns, %d failing;" $kind [dict get $worst $kind] $count]
    } else {
      append line " $kind none under $window ns;"
    }
  }
  puts [string trimright $line {;}]
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no slack found (unconstrained design?)"
  }
}
# Hold keeps a reserve for metal-only fixes, which reroute neighbours and clock trunks.
set hold_reserve [expr {[info exists ::env(FLAT_HOLD_RESERVE)] ? $::env(FLAT_HOLD_RESERVE) : 0.030}]
set figures [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns (reserve %.3f)" $setup_wns $setup_tns \
  $hold_wns $hold_tns $hold_reserve]
if {$setup_wns < 0 || $hold_wns < $hold_reserve} {
  puts "$tag FAIL: $figures"
  exit 1
}
puts "$tag PASS: $figures"
exit 0

# Gate of the placed flow: unconstrained endpoints, unmatched constraints, illegal macros, open supplies.
# Run as: FLOW_LEVEL=arf_lane FLOW_BUILD=build/flow/arf_lane CHECK_DEF=placed.def CHECK_MODE=func openroad -exit scripts/check_placed.tcl
# Each mode needs a session of its own, since read_sdc adds to what is loaded; the layout items run with func.
# Prints one PASS or FAIL line per item and exits 1 on any FAIL.

source flow/config.tcl
set corner slow
source flow/libraries.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures 0
proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Constraints of the mode; every warning while reading counts as a name that matches nothing
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.$mode.sdc"}]
if {1} {
  set log [file join $build_dir check_placed_$mode.log]
  sta::redirect_file_begin $log
  set read_ok [expr {![catch {read_sdc $sdc} message]}]
  sta::redirect_file_end
  set warnings [exec sh -c "grep -c -E 'WARNING|Warning|not found' $log || true"]
  report [expr {$read_ok && $warnings == 0}] "$mode constraints read with $warnings warnings ($log)"

  sta::redirect_file_begin [file join $build_dir check_setup_$mode.log]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  sta::redirect_file_end
  set lines [exec sh -c "grep -c -v '^\\s*$' [file join $build_dir check_setup_$mode.log] || true"]
  report [expr {$lines == 0}] "$mode check_setup clean ($lines lines)"
}

if {$mode ne "func"} {
  puts "check_placed $level $mode: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failures)"
  exit [expr {$failures > 0}]
}

# Macros: placed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED COVER}}] "$name placed ([$inst getPlacementStatus])"
  report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  lassign [$inst getOrigin] x y
  report [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    report $apart "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] do not overlap"
  }
}
report [expr {![catch {check_placement -verbose} message]}] "check_placement clean"

# Supplies: every supply pin on a net, and each grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
report [expr {$open_pins == 0}] "supply pins on a net ($open_pins open)"
foreach net {VDD VSS} {
  report [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected"
}

puts "check_placed $level $mode: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failures)"
if {$failures > 0} {
  exit 1
}

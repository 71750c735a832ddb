# Holds a placed or routed level and the flow's settings to the floorplan and scan targets; exits 1 on a miss.
# Run as: FLOW_LEVEL=arf_lane FLOW_BUILD=build/flow/arf_lane CHECK_DEF=placed.def openroad -exit scripts/check_floorplan.tcl

source flow/config.tcl
set core_setting $core_area
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "arf_top"} {
  read_lef $lane_abstract_dir/arf_lane.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

# Utilization of cells and macros over the core, with and without the spare islands
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_bare [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
if {$level eq "arf_lane"} {
  # A wider band, where the specification's floorplan section allows one
  if {[info exists ::env(CHECK_UTILIZATION_TOLERANCE)]} {
    set utilization_tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
  }
  set low [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% with spares within %.0f%% +/- %.1f%%" $utilization $utilization_target $utilization_tolerance]
  report [expr {$utilization_bare <= $utilization_bare_limit}] \
    [format "utilization %.1f%% without spares (at most %.1f%%)" $utilization_bare $utilization_bare_limit]
} else {
  puts [format "INFO top utilization %.1f%% (cells %.0f um2, macros and lanes %.0f um2)" $utilization $cell_area $macro_area]
}

# Keep-outs: no cell and no row within the halo of a macro or lane
set intruders 0
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
foreach macro $blocks {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      incr intruders
    }
  }
}
report [expr {$intruders == 0}] "no cell or row within the $halo um halo of [llength $blocks] blocks ($intruders found)"

# Pin sides
proc side_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
if {$level eq "arf_lane"} {
  set pin_rules {
    {cal_south* out_valid out_data* out_gate* out_bin* out_last} south
    {*} north
  }
  set centre_rules {}
} else {
  set pin_rules {
    {core_clk core_rst_n s_axis_*} north
    {m_axis_*} south
    {ring_clk ring_rst_n ring_in_* ring_out_* scan_*} west
  }
  set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
  set centre_rules [list north south]
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {patterns side} $pin_rules {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [side_of $bterm $die]
  incr checked
  set ok [expr {$expected eq $actual}]
  if {$ok && $expected in $centre_rules} {
    set x [um [[$bterm getBBox] xCenter]]
    set ok [expr {abs($x - $centre_x) <= $centre_width / 2.0}]
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name is on the $actual edge, expected $expected"
    }
  }
}
report [expr {$misplaced == 0 && $checked > 0}] "pin sides of $checked ports ($misplaced misplaced)"

# Outline and core as the flow's settings give them
proc box_matches {box expected} {
  lassign $expected x1 y1 x2 y2
  return [expr {[near [um [$box xMin]] $x1] && [near [um [$box yMin]] $y1] && [near [um [$box xMax]] $x2] && [near [um [$box yMax]] $y2]}]
}
proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
report [box_matches $die $die_area] "outline [box_text $die], expected ($die_area)"
report [box_matches $core $core_setting] "core [box_text $core], expected ($core_setting)"

# Pin places: each signal pin at the centre and on the layer that the pin order file gives
set handle [open flow/pin_order/$level.tsv]
set expected_pins [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line \t] pin direction edge order layer x y
  dict set expected_pins $pin [list $layer $x $y]
}
close $handle
set moved 0
set found 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr found
  set ok 0
  if {[dict exists $expected_pins $name]} {
    lassign [dict get $expected_pins $name] layer x y
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set pin_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        if {[[$box getTechLayer] getName] eq $layer && [near $pin_x $x] && [near $pin_y $y]} {
          set ok 1
        }
      }
    }
  }
  if {!$ok} {
    incr moved
    if {$moved <= 5} {
      puts "  $name is not where flow/pin_order/$level.tsv puts it"
    }
  }
}
report [expr {$moved == 0 && $found == [dict size $expected_pins]}] \
  "pin places of $found ports against [dict size $expected_pins] in flow/pin_order/$level.tsv ($moved elsewhere)"

# Supply straps
# TopMetal1 straps alternate VSS and VDD every half pitch from the core's west edge plus the offset, and
# those over the top's lanes come from the lanes' own pins, so one lattice at the top also shows that
# each lane's straps line up with the top's. Metal5 carries straps only across the memories.
set half_pitch [expr {$strap_pitch_v / 2.0}]
set strap_origin [expr {[um [$core xMin]] + $strap_offset_v}]
set memories {}
foreach inst $blocks {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memories [$inst getBBox]
  }
}
# The power grid generator adds straps of its own in a narrow channel between two memories.
proc in_memory_channel {box memories} {
  foreach west $memories {
    foreach east $memories {
      set gap [expr {[$east xMin] - [$west xMax]}]
      if {$gap > 0 && $gap <= [ord::microns_to_dbu 50.0] && [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] &&
          [$box yMin] >= min([$west yMin], [$east yMin]) - [ord::microns_to_dbu 20.0] &&
          [$box yMax] <= max([$west yMax], [$east yMax]) + [ord::microns_to_dbu 20.0]} {
        return 1
      }
    }
  }
  return 0
}
set top_straps 0
set off_lattice 0
set channel_straps 0
set slots [dict create]
set loose_straps 0
set memory_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    report 0 "supply net $net_name exists"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$box isVia]} {
        continue
      }
      if {[$layer getName] eq $strap_layer_v && [$box getDY] > [$box getDX]} {
        set strap_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set step [expr {($strap_x - $strap_origin) / $half_pitch}]
        set slot [expr {round($step)}]
        set parity [expr {$net_name eq "VSS" ? 0 : 1}]
        if {abs($step - $slot) <= 0.001 && ($slot % 2 + 2) % 2 == $parity} {
          incr top_straps
          dict set slots $slot 1
        } elseif {[in_memory_channel $box $memories]} {
          incr channel_straps
        } else {
          incr off_lattice
          if {$off_lattice <= 5} {
            puts "  $net_name strap at x [format %.3f $strap_x] is off the lattice"
          }
        }
      } elseif {[$layer getName] eq $strap_layer_h && [$box getDX] > 10 * [$box getDY]} {
        set over 0
        foreach memory $memories {
          if {[$box yMin] >= [$memory yMin] && [$box yMax] <= [$memory yMax] &&
              [$box xMin] < [$memory xMax] && [$box xMax] > [$memory xMin]} {
            set over 1
          }
        }
        if {$over} {
          incr memory_straps
        } else {
          incr loose_straps
        }
      }
    }
  }
}
set first_slot [expr {int(ceil(([um [$core xMin]] - $strap_origin) / $half_pitch))}]
set last_slot [expr {int(floor(([um [$core xMax]] - $strap_width_v / 2.0 - $strap_origin) / $half_pitch))}]
set missing 0
for {set slot $first_slot} {$slot <= $last_slot} {incr slot} {
  if {![dict exists $slots $slot]} {
    incr missing
  }
}
report [expr {$top_straps > 0 && $off_lattice == 0}] \
  [format "%d %s straps every %.2f um from x %.2f, VSS first (%d off that lattice, %d more in channels between memories)" \
    $top_straps $strap_layer_v $half_pitch $strap_origin $off_lattice $channel_straps]
report [expr {$missing == 0}] "every $strap_layer_v strap position across the core used ($missing empty)"
report [expr {$memory_straps > 0 && $loose_straps == 0}] \
  "$strap_layer_h straps only across the memories ($memory_straps there, $loose_straps elsewhere)"

# Macro orientations and places
proc check_macro {inst orient x y what} {
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq $orient && [near [um [$box xMin]] $x] && [near [um [$box yMin]] $y]}]
  report $ok "$what [$inst getName] at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]) [$inst getOrient], expected ([format %.2f $x], [format %.2f $y]) $orient"
}
if {$level eq "arf_lane"} {
  set names [lsort -dictionary [lmap inst $blocks {$inst getName}]]
  report [expr {[llength $names] == 2}] "two buffer macros ([llength $names])"
  if {[llength $names] == 2} {
    set ping [$block findInst [lindex $names 0]]
    set pong [$block findInst [lindex $names 1]]
    set height [um [[$ping getMaster] getHeight]]
    check_macro $ping R0 [um [$core xMin]] [expr {[um [$core yMax]] - $height}] "north-west buffer"
    check_macro $pong MX [um [$core xMin]] [um [$core yMin]] "south-west buffer"
  }
} else {
  set lanes {}
  set banks {}
  set sine {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {$master eq "arf_lane"} {
      lappend lanes [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
      regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number
      lappend banks [list $number $inst]
    } else {
      lappend sine $inst
    }
  }
  set lanes [lsort -dictionary $lanes]
  report [expr {[llength $lanes] == 4}] "four lanes ([llength $lanes])"
  set index 0
  set previous ""
  foreach name $lanes {
    set inst [$block findInst $name]
    check_macro $inst R0 [expr {$lane_origin_x + $index * $lane_step}] $lane_origin_y "lane"
    if {$previous ne ""} {
      set channel [expr {[um [[$inst getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
      report [expr {$channel > 0 && $channel <= 40.0}] [format "channel of %.1f um west of %s (at most 40)" $channel $name]
    }
    set previous $inst
    incr index
  }
  set lane_top [expr {$lane_origin_y + [um [[[$block findInst [lindex $lanes 0]] getMaster] getHeight]]}]
  report [expr {[llength $banks] == 8}] "eight calibration banks ([llength $banks])"
  foreach entry $banks {
    lassign $entry number inst
    set box [$inst getBBox]
    if {$number < 4} {
      set ok [expr {[$inst getOrient] eq "R0" && [um [$box yMin]] >= $lane_top}]
      report $ok "bank $number [$inst getName] in the north band, R0 ([$inst getOrient])"
    } else {
      set ok [expr {[$inst getOrient] eq "MX" && [um [$box yMax]] <= $lane_origin_y}]
      report $ok "bank $number [$inst getName] in the south band, MX ([$inst getOrient])"
    }
  }
  report [expr {[llength $sine] == 1}] "one sine table ([llength $sine])"
  foreach inst $sine {
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq "R0" && [um [$box yMin]] >= $lane_top && abs(([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $centre_x) < 1.0}]
    report $ok "sine table [$inst getName] in the north centre, R0 ([$inst getOrient])"
  }
}

# Scan chains
set scan_masters [dict values $scan_map]
source flow/clock_source.tcl

# Loads of a net, looked for through the buffers and inverter pairs that repair put in
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$level eq "arf_lane"} {
  set own_chains {0 1}
  set lane_chains {}
} else {
  set own_chains {8 9 10}
  set lane_chains {0 1 2 3 4 5 6 7}
}
set complete 0
set chained 0
foreach chain $own_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set ended 1
      }
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD" && [[[$object getInst] getMaster] getName] in $scan_masters} {
        set flop [$object getInst]
        incr length
        lappend clocks [clock_source [[$flop findITerm CLK] getNet]]
        set next [[$flop findITerm Q] getNet]
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$ended && $length > 0 && [llength $clocks] == 1}]
  report $ok "chain $chain: $length flops from scan_in to scan_out on clock [join $clocks {, }]"
  if {$ok} {
    incr complete
    incr chained $length
  }
}
report [expr {$chained == $scan_flops}] "every scan flop of the level on a chain ($chained of $scan_flops)"
foreach chain $lane_chains {
  set lane [lindex $lanes [expr {$chain / 2}]]
  set bit [expr {$chain % 2}]
  set into 0
  foreach load [loads_through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
    lassign $load kind object
    if {$kind eq "pin" && [[$object getInst] getName] eq $lane && [[$object getMTerm] getName] eq "scan_in\[$bit\]"} {
      set into 1
    }
  }
  set out 0
  set lane_out [[[$block findInst $lane] findITerm "scan_out\[$bit\]"] getNet]
  if {$lane_out ne "NULL"} {
    foreach load [loads_through_buffers $lane_out] {
      if {[lindex $load 0] eq "port" && [lindex $load 1] eq "scan_out\[$chain\]"} {
        set out 1
      }
    }
  }
  set ok [expr {$into && $out}]
  report $ok "chain $chain through $lane scan_in\[$bit\] and scan_out\[$bit\]"
  if {$ok} {
    incr complete
  }
}
set expected_chains [expr {[llength $own_chains] + [llength $lane_chains]}]
report [expr {$complete == $expected_chains}] "scan chains: $complete of $expected_chains"

# Routing layers against the locked limits
set limits [read [open signoff/${level}_16gate.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
report [expr {$max_layer eq $limit_layer}] "signal layers up to $max_layer (limit $limit_layer)"
report [expr {$strap_layer_v eq $limit_supply_layer}] "supply straps up to $strap_layer_v (limit $limit_supply_layer)"
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set signal_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high_shapes
      }
    }
  }
}
report [expr {$high_shapes == 0}] "no supply shape above $limit_supply_layer ($high_shapes found)"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_pins
      }
    }
  }
}
report [expr {$high_pins == 0}] "no pin above its layer limit ($high_pins found)"

# Spares that a metal-only fix wires, from its patch (CHECK_SPARES_USED)
set used_spares {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set file [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $file] \n] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {[string match spare_* $name] && $name ni $used_spares} {
      if {[$block findInst $name] eq "NULL"} {
        error "$::env(CHECK_SPARES_USED) names $name, which the layout lacks"
      }
      lappend used_spares $name
    }
  }
  close $file
  if {[llength $used_spares] == 0} {
    error "$::env(CHECK_SPARES_USED) uses no spare"
  }
}
set used_islands [lsort -unique [lmap name $used_spares {regsub {^(spare_[0-9]+)_.*$} $name {\1}}]]

# Cells that drive nothing: every cell with outputs but the unused spares must drive a pin, a port or a
# lane. A fix may leave a tie cell of an island that it used without a load.
set unloaded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] && $master ni {sg13g2_tielo sg13g2_tiehi} && $name ni $used_spares} {
    continue
  }
  if {$master in {sg13g2_tielo sg13g2_tiehi} && [regsub {^(spare_[0-9]+)_.*$} $name {\1}] in $used_islands} {
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
  }
  if {$outputs > 0 && $loads == 0} {
    lappend unloaded [$inst getName]
  }
}

# Each REVISION bit has a tie-high and a tie-low in the top, of which only the one of the bit's value
# drives it, so exactly one idle cell a bit is allowed there.
set revision_idle [lsearch -all -inline -glob $unloaded u_ring.u_revision.*]
set unloaded [lsearch -all -inline -not -glob $unloaded u_ring.u_revision.*]
set revision_expected [expr {$level eq "arf_top" ? 16 : 0}]
report [expr {[llength $revision_idle] == $revision_expected}] "idle REVISION tie cells [llength $revision_idle] (one a bit, $revision_expected)"
report [expr {[llength $unloaded] == 0}] "no cell without a load ([llength $unloaded] found[expr {[llength $unloaded] ? ": [lrange $unloaded 0 4]" : ""}])"

# Spare islands
# Each island holds the configured cells, every spare data input sits on one of its tie cells, every spare
# flop's clock pin on a net that also clocks a functional register of core_clk and its reset pin on the
# reset tree of the functional registers, and no spare output is connected. The spares make at least 1%
# of the standard-cell area, and every register lies within 250 um (Manhattan) of an island's centre.

# Source of a reset net, traced back through the buffers and inverters that repair put in
proc reset_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
set reset_sources [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set source [reset_source [$iterm getNet]]
    set driver [$block findInst $source]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      dict set reset_sources $source 1
    }
  }
}
proc clocks_register {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]] && [$master findMTerm CLK] ne "NULL" &&
        [$master getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1} && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)_[0-9]+$} [$inst getName] -> island kind]} {
    dict lappend islands $island $inst
  }
}
set incomplete {}
set loose_pins 0
set centres {}
dict for {island members} $islands {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict incr found $master
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
    if {$master in {sg13g2_tielo sg13g2_tiehi} || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" ||
        [$inst getName] in $used_spares} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loose_pins
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          incr loose_pins
        } elseif {$pin eq "CLK"} {
          if {[clock_source $net] ne "core_clk" || ![clocks_register $net]} {
            incr loose_pins
          }
        } elseif {$pin eq "RESET_B"} {
          if {![dict exists $reset_sources [reset_source $net]]} {
            incr loose_pins
          }
        } else {
          set tied 0
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match "${island}_tie*" [[$driver getInst] getName]]} {
              set tied 1
            }
          }
          if {!$tied} {
            incr loose_pins
          }
        }
      }
    }
  }
  foreach {master count} $spare_cells {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      lappend incomplete $island
      break
    }
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
report [expr {[dict size $islands] > 0 && [llength $incomplete] == 0}] \
  "[dict size $islands] spare islands, each with its cells ([llength $incomplete] incomplete[expr {[llength $incomplete] ? ": [lrange $incomplete 0 4]" : ""}])"
report [expr {$loose_pins == 0}] "spare inputs tied in their island, clocks on functional leaves of core_clk, resets on the reset tree and outputs open ($loose_pins pins otherwise, [llength $used_spares] spares in use left out)"
set standard_area [expr {$cell_area - $spare_area}]
set spare_share [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}]
report [expr {$spare_share >= $spare_area_min_pct}] \
  [format "spares %.0f um2, %.2f%% of the other cells' %.0f um2 (at least %.1f%%)" $spare_area $spare_share $standard_area $spare_area_min_pct]
set registers 0
set far {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    continue
  }
  incr registers
  lassign [$inst getLocation] x y
  set nearest 1e9
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, abs([um $x] - $centre_x) + abs([um $y] - $centre_y))}]
  }
  if {$nearest > $spare_reach} {
    lappend far [list [$inst getName] [format %.0f $nearest]]
  }
}
report [expr {$registers > 0 && [llength $far] == 0}] \
  "$registers registers within $spare_reach um of a spare island ([llength $far] farther[expr {[llength $far] ? ": [lrange $far 0 4]" : ""}])"

puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
  exit 1
}

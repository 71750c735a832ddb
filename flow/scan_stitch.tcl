# Scan chains stitched by location: one clock per chain, serpentine through columns, never ending on a
# synchronizer's first stage

set db [ord::get_db]
set scan_masters [dict values $scan_map]

source flow/clock_source.tcl

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A flop behind a clock gate: its clock net is driven by the gate before the tree is built
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_*lgcp*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops by clock, with synchronizer first stages marked
set flops_by_clock [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict set clock_of [$inst getName] $clock
    dict lappend flops_by_clock $clock $inst
  }
}
# A first stage is a flop fed by a flop of another clock, or one named so in the synchronizer wrapper.
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [string match *first_stage* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
      continue
    }
    foreach iterm [$data_net getITerms] {
      set source [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $clock_of [$source getName]] && [dict get $clock_of [$source getName]] ne $clock} {
        lappend first_stages [$inst getName]
      }
    }
  }
}

# Chains of each level: clock port and scan port numbers
if {$level eq "arf_lane"} {
  set chain_plan [list core_clk [list 0 1]]
} else {
  set chain_plan [list core_clk [list 8 9] ring_clk [list 10]]
}

set column_width 60.0
set buffer_master [$db findMaster sg13g2_buf_2]
foreach {clock chains} $chain_plan {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan: no flops on $clock"
  }
  set located {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -index 1 $located]
  set chain_count [llength $chains]
  set per_chain [expr {int(ceil([llength $located] / double($chain_count)))}]
  set start 0
  foreach chain $chains {
    set members [lrange $located $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain

    # Serpentine: columns alternate north-to-south and south-to-north
    set columns [dict create]
    foreach member $members {
      set column [expr {int([ord::dbu_to_microns [lindex $member 1]] / $column_width)}]
      dict lappend columns $column $member
    }
    set order {}
    set turn 0
    foreach column [lsort -integer [dict keys $columns]] {
      if {$turn % 2 == 0} {
        set sorted [lsort -real -decreasing -index 2 [dict get $columns $column]]
      } else {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
      }
      foreach member $sorted {
        lappend order [lindex $member 0]
      }
      incr turn
    }

    # A first stage at the end moves to the front, where its output feeds the next flop only.
    set last [lindex $order end]
    if {[$last getName] in $first_stages} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }

    # The scan input's budget counts from the registers' mean clock arrival, and a register behind a
    # clock gate sees its clock later, so the chain starts on the nearest free-running flop.
    if {[gated [lindex $order 0]]} {
      for {set index 1} {$index < [llength $order]} {incr index} {
        set candidate [lindex $order $index]
        if {![gated $candidate] && [$candidate getName] ni $first_stages} {
          set order [linsert [lreplace $order $index $index] 0 $candidate]
          break
        }
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    set previous_net $in_net
    foreach inst $order {
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $block $inst Q]
    }

    # The scan output was tied low; its old driver goes and a buffer takes the chain's last Q.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old [$iterm getInst]
        $iterm disconnect
        set dead [list $old]
        foreach input [$old getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach tie [[$input getNet] getITerms] {
              if {[$tie isOutputSignal] && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
                lappend dead [$tie getInst]
              }
            }
          }
        }
        foreach inst $dead {
          set used 0
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
              set used 1
            }
          }
          if {!$used || $inst eq $old} {
            odb::dbInst_destroy $inst
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock with [llength $order] flops"
  }
}

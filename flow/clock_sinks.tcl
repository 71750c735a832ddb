# Sinks of core_clk by group, and arrivals against neighbours; used by the routing stage's spare clock
# moves (flow/spare_clocks.tcl) and by the clock table (scripts/clock_skew.tcl)

proc is_sequential_master {master} {
  global sequential_masters
  if {![info exists sequential_masters($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set sequential_masters($master) [expr {$cell ne "" && [get_property $cell is_sequential]}]
  }
  return $sequential_masters($master)
}

proc is_clock_gate_master {master} {
  return [string match sg13g2_*lgcp_* $master]
}

# Shifted groups of flow/config.tcl: clock gates, and at the top the lanes' clock pins, as
# {instance {pin shift}}; the pin is empty for a gate
proc shifted_clock_groups {block level} {
  global clock_gate_shifts
  set shifted [dict create]
  foreach {name shift} $clock_gate_shifts($level) {
    set pin_name ""
    regexp {^(.*)/([^/]+)$} $name -> name pin_name
    if {[$block findInst $name] eq "NULL"} {
      error "clock sinks: shifted clock gate or block $name not found"
    }
    dict set shifted $name [list $pin_name $shift]
  }
  return $shifted
}

# Clock network from the port
# One sink a clock pin, as {iterm kind group}, kind register, memory or block. A register's group is the
# last shifted gate or lane pin on its way from the port, else the last clock buffer that the clock tree
# stage put in on purpose (memory taps, gate delays, island buffers), else empty for a functional
# register. Spare flops are in groups of their own. Anything else on the clock stops the run.
proc core_clock_sinks {block shifted} {
  set port_net [$block findNet core_clk]
  if {$port_net eq "NULL"} {
    error "clock sinks: no net core_clk"
  }
  set sinks {}
  set pending [list [list $port_net ""]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net group
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      set sink_group $group
      if {[dict exists $shifted $name]} {
        set sink_group $name
      } elseif {$group eq ""} {
        foreach prefix {memory_clock gate_delay spare_clock} {
          if {[string match $prefix* $name]} {
            set sink_group "$prefix buffers"
          }
        }
      }

      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [is_clock_gate_master $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $sink_group]
          }
        }
      } elseif {[string match RM_IHPSG13_* $master]} {
        lappend sinks [list $iterm memory "memory clock pins"]
      } elseif {[$inst isBlock] || [dict exists $shifted $name]} {
        lappend sinks [list $iterm block $sink_group]
      } elseif {[is_sequential_master $master]} {
        if {[string match spare_* $name] && $group eq "spare_clock buffers"} {
          set sink_group "spare flops on island buffers"
        } elseif {[string match spare_* $name]} {
          set sink_group "spare flops on leaves"
        }
        lappend sinks [list $iterm register $sink_group]
      } else {
        error "clock sinks: core_clk reaches $name/[[$iterm getMTerm] getName] ($master), which is no buffer, gate, register or memory"
      }
    }
  }
  return $sinks
}

proc is_spare_sink {sink} {
  lassign $sink iterm kind group
  return [expr {$kind eq "register" && [string match "spare flops *" $group]}]
}

proc sink_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Rising core_clk arrival, midway between early and late, in the given scene or the current one
proc rise_arrival {pin_name {scene ""}} {
  set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$scene_option -digits 6 [get_pins $pin_name]}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock sinks: no core_clk arrival at $pin_name"
}

# Range of the arrivals of the registers whose clock pins lie within reach (Manhattan) of a point, as
# {count earliest latest}; points are {x y arrival}
proc neighbour_range {x y points reach} {
  set count 0
  set earliest ""
  set latest ""
  foreach point $points {
    lassign $point point_x point_y arrival
    if {abs($point_x - $x) + abs($point_y - $y) <= $reach} {
      incr count
      set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  return [list $count $earliest $latest]
}

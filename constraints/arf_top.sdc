# arf_top constraints shared by both modes; the mode file sets sdc_mode

# Clocks
if {$sdc_mode eq "func"} {
  set core_period 7.692
  set ring_period 40.0
} else {
  set core_period 40.0
  set ring_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$sdc_mode eq "func"} {
  # The tester holds both test controls low in functional operation: scan_mode low keeps the reset
  # synchronizers in the reset paths, and scan_en low leaves the shift inputs without a path.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode holds scan_mode and scan_en high, so only the chains are timed, and scan_mode also
  # bypasses the reset synchronizers, so the tester drives the resets.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Loads and drivers
set_load 0.020 [all_outputs]
if {![info exists ::sdc_ideal_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  if {$sdc_mode eq "func"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {s_axis_t* m_axis_tready ring_in_*}]
  } else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_in*}]
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 3.9 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 3.5 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out
set_input_delay {*}$core -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# Register ring
set_input_delay {*}$ring -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains
# Chains 0 to 9 shift on core_clk and chain 10 on ring_clk. In functional mode the tester holds the
# scan ports still and no data crosses them, so we give them a nominal 1 ns there, only to keep the
# chain ends constrained; the 18 ns tester budget holds in shift.
if {$sdc_mode eq "shift"} {
  set scan_budget 18.0
} else {
  set scan_budget 1.0
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[10]}]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 18.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
  set_input_delay {*}$ring -max 18.0 [get_ports scan_en] -add_delay
  set_input_delay {*}$ring -min 0.0 [get_ports scan_en] -add_delay
}

# Clock crossings
# The only signals between the clocks are the control and status handshakes: their request and
# acknowledge toggles through two-flop synchronizers and the payloads that each side holds until the
# other has taken them. The block size travels in the stream's headers, so the 16-gate blocks add no
# crossing. Each bound is one functional core period in both modes, 7.692 ns.
set crossing_bound 7.692
# Ring-to-core toggles and held control must arrive within one core period, so that the payload is
# stable before the synchronized toggle can sample it; the unrelated edges give no other relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core-to-ring toggles and held status cross the same way, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists from ring_clk to core_clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Nor from core_clk to ring_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Reset inputs
# core_rst_n asserts asynchronously and is released through its synchronizer (or straight in shift
# mode), so we bound its wire to every reset pin by one core period and check no hold on it. It also
# clears the block size of the gates in flight, which is an ordinary register behind the same reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Assertion is asynchronous, so hold on core_rst_n has no meaning.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n works like core_rst_n on the ring side and gets the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Assertion is asynchronous, so hold on ring_rst_n has no meaning.
set_false_path -hold -from [get_ports ring_rst_n]

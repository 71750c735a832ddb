# arf_lane constraints shared by both modes; the mode file sets sdc_mode

# Clock
if {$sdc_mode eq "func"} {
  set core_period 7.692
} else {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
if {$sdc_mode eq "func"} {
  # The top ties the lanes' scan_en to its own port, which the tester holds low in functional
  # operation, so the scan flops' shift inputs carry no functional path.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode holds scan_en high, so only the chains are timed, at the 25 MHz shift clock.
  set_case_analysis 1 [get_ports scan_en]
}

# Loads and drivers
set_load 0.020 [all_outputs]
if {![info exists ::sdc_ideal_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets
# Every lane port has a flop in the top and a flop at the lane's edge. A header goes from the pins
# straight into the steering's header register, and samples into the input register, which loads
# only with smp_valid, so both are edge flops. The outside part is the top flop's clock-to-output
# (about 0.4 ns slow), up to 3.2 mm of repeated wire from the strip's centre to the far lane's pins
# (about 1.8 ns) and the skew between the top's and the lane's trees, so we give it 60% of the period
# (4.615 ns in func, 24 ns in shift). That leaves the lane 3.08 ns, less uncertainty, from its pin
# to its edge flop, where it needs only a buffer and a short wire. The reset input gets the same
# share, and it reaches every register's reset pin, the spare flops' too.
set outside_budget [format %.3f [expr {0.6 * $core_period}]]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $outside_budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside_budget [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

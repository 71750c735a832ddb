# Top of the azimuth reconstruction filter bank, with four hardened lanes, 16-gate derivative
# (revision 3.0), core clock of the 130 MHz grade.
# Targets from the requirements: slow corner 1.08 V 125 C, hold also at fast.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the 11,000-cell estimate of the top's own logic.
cells = 22000

# Share of the 3% static IR budget left to the top; each lane keeps 2.0%.
[limits]
ir_drop_pct = 1.0

# Top up to TopMetal1; TopMetal2 is left to the chip's power.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Bound on ring-to-core crossings and the asynchronous resets: one core period.
[timing]
max_delay_ns = 7.692

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports in shift take the ring's 18 ns: both are 25 MHz tester-side interfaces.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# One beat enters every 2 cycles in 16-gate blocks, header beats included (sustained workload run).
[[goal]]
figure = "bench_beat_cycles"
max = 2.0

# One beat every 4 cycles in 8-gate blocks (the sustained 8-gate run).
[[goal]]
figure = "bench_beat_cycles_8"
max = 4.0

# The 4:1 strip that revision 3.0's RTL freeze fixes, 6,633.6 x 1,658.28 um (11,000,366 um2): four
# lanes of its outline, 30 um channels and the calibration bands north and south.
[[goal]]
figure = "die_area_um2"
max = 11001000

# Power of the whole block, the top with each of its four lanes, in the 16-gate workload run at
# 130 MHz: four lanes at their goal of 34.5 mW, and the top's own 19.18 mW of revision 2.0 with about
# 8 mW more in the merge, distributor, sequencer and stream bus repeaters at twice the beat rate,
# about 27.2 mW, with about 3% on top.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 166.0

# Lane partition of the azimuth reconstruction filter bank, 16-gate derivative (revision 3.0):
# two apply MACs, range blocks of 8 or 16 gates, core clock of the 130 MHz grade.
# Targets from the requirements: slow corner 1.08 V 125 C, hold also at fast.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the requirements' 18,000-cell estimate of a one-MAC partition, scaled by the second
# MAC's share at the first synthesis (37,966 cells against 32,325 with one MAC) to 21,000.
cells = 42000

# Share of the 3% static IR budget left to the partition; the top keeps 1.0%.
[limits]
ir_drop_pct = 2.0

# Partition signals on Metal1 to Metal5, its grid on Metal5 and TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# One beat enters every 2 cycles in 16-gate blocks, header beats included (sustained workload run).
[[goal]]
figure = "bench_beat_cycles"
max = 2.0

# One beat every 4 cycles in 8-gate blocks (the sustained 8-gate run).
[[goal]]
figure = "bench_beat_cycles_8"
max = 4.0

# The outline that revision 3.0's RTL freeze fixes, 1,628.4 x 978.28 um (1,593,031 um2): the routed
# lane stands at 51.4% in it, within the specification's 52% per partition, and the top's 4:1 strip is
# built from it.
[[goal]]
figure = "die_area_um2"
max = 1594000

# Power of one lane in the 16-gate workload run at 130 MHz (the power check's default corner and
# the whole run), from revision 2.0's breakdown by unit: its 22.91 mW, a second apply MAC of about
# 6.9 mW, the buffer macros, buffer logic and lane registers at twice the data rate about 2.1 mW and
# the clock tree of about 600 more registers 0.5 mW give about 32.4 mW, with about 6% on top.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 34.5

# Lane partition of the azimuth reconstruction filter bank.
# Targets from the requirements: slow corner 1.08 V 125 C, hold also at fast.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the 18,000-cell estimate of one partition.
cells = 36000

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
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# One beat enters every 4 cycles, header beats included (sustained workload run).
[[goal]]
figure = "bench_beat_cycles"
max = 4.0

# Outline at 52% utilization of cells and macros: the frozen lane holds 599,316 um2 of
# cells and 100,978 um2 of macros after routing, so a core of 1.347 mm2 and, with the
# core margins, a die of 1.378 mm2.
[[goal]]
figure = "die_area_um2"
max = 1380000

# Power of one lane in the sustained workload run (the power check's default corner and the
# whole run): at most 90% of the 23.31 mW that release 1.0's lane gave after the kit-update
# ECO, under the new kit release.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 21.0

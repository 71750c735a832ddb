include = "signoff/arf_lane.limits.toml"
name = "arf_lane_eco"
design = "designs/arf_lane.json"

# The ECO lane; -D eco=... times another layout under the new release
[vars]
eco = "build/eco/arf_lane"

# The new kit release: its cell views, with the banned cells dont_use, and its extraction rules
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO starts from the frozen routed arf_lane.
[frozen]
start = "build/flow/arf_lane/route.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the kit-update ECO swaps the banned cells in place and adds repair buffers in free sites only"

# Targets of the ECO. Measured here: no frozen cell moved or removed. Measured by eco/check_eco.py in
# make signoff: no banned instance in either level's netlist, and at least 85% of the frozen instances
# other than the banned ones kept in place on their masters, per level and for the whole block.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[files]
synth = "build/flow/synth_lane/arf_lane.v"
def = "$eco/eco.def"
gds = "$eco/arf_lane.gds"

# The lane holds over 10,000 cells, so the decks run as at a release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/arf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arf_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the top's memories, for the top-level bench that tests the lane in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition budgets: the top's long wire to the lane takes 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

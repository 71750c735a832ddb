include = "signoff/arf_top_sources.toml"
design = "designs/arf_top.json"

# The routed lane's views; an early run on the placed lane takes -D lane_views=build/flow/arf_lane/abstract.
[vars]
lane_views = "build/flow/arf_lane/views"
flow = "build/flow"
# The lane's own whole run, whose power the top counts for each lane
lane_report = "build/signoff/arf_lane_16gate/report.json"

[files]
synth = "$flow/synth_top/arf_top.v"
def = "$flow/arf_top/route.def"
gds = "$flow/arf_top/arf_top.gds"

# The new kit release: its cell views, with the banned cells dont_use, and its extraction rules, which
# synthesis, placement, repair, the level's views and flat timing read too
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

[[mode]]
name = "func"
sdc = ["constraints/arf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arf_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "arf_lane"
lef = "$lane_views/arf_lane.lef"
gds = "$flow/arf_lane/arf_lane.gds"
report = "$lane_report"
lib = { slow = "$lane_views/arf_lane_slow.lib", typical = "$lane_views/arf_lane_typ.lib", fast = "$lane_views/arf_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The locked limits budget the stream and ring ports in func and the scan ports in shift; the SDC also
# times each in the other mode, with the same figures and the "*" driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Ring and core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.control_ack", "u_control.control_needed", "u_control.status_req", "u_ring.control_req", "u_ring.status_ack"]
reason = "request and acknowledge lines of the control and status handshakes, two of each in each direction, every line through its own two-flop arf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_payload"]
to = ["u_control.landed_payload"]
reason = "control changes only at a launch, while both requests are low and the ring has seen both acknowledges low, which the core drops only once it sees the request low; after a core reset the core takes it only on a synchronized request that rises after its reset's wait"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_payload"]
to = ["u_ring.status_snapshot"]
reason = "status changes only at a snapshot, while both requests are low and the core has seen both acknowledges low, which the ring drops only once it sees the request low, and never in core reset or in the 31 core cycles after it; after a ring reset the ring takes it only on a synchronized request that rises after its reset's wait"

# Resets: released through their own synchronizers in func; in shift scan_mode bypasses them
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.q"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage", "u_ring_reset.u_sync.q"]
modes = ["func"]
reason = "ring_rst_n asserts asynchronously and is released through the ring reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets straight to the registers"

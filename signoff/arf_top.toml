include = "signoff/arf_top.limits.toml"
design = "designs/arf_top.json"

[files]
synth = "build/flow/synth_top/arf_top.v"
def = "build/flow/arf_top/place.def"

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
lef = "build/flow/arf_lane/abstract/arf_lane.lef"
lib = { slow = "build/flow/arf_lane/abstract/arf_lane_slow.lib", typical = "build/flow/arf_lane/abstract/arf_lane_typ.lib", fast = "build/flow/arf_lane/abstract/arf_lane_fast.lib" }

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

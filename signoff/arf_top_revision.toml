# Revision 1.3: the patched copy's design and synthesis, and the fixed top on release 1.2's lane
design = "build/revision_1.3/src/designs/arf_top.json"

[vars]
lane_views = "build/flow/arf_lane/views"
flow = "build/flow"
lane_report = "build/signoff/arf_lane_full/report.json"
revision = "build/revision_1.3/flow"

[files]
synth = "$revision/synth_top/arf_top.v"
def = "$revision/arf_top/route.def"
gds = "$revision/arf_top/arf_top.gds"

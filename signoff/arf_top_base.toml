design = "designs/arf_top.json"

# The routed lane's views; an early run on the placed lane takes -D lane_views=build/flow/arf_lane/abstract.
[vars]
lane_views = "build/flow/arf_lane/views"
flow = "build/flow"
# The lane's own whole run, whose power the top counts for each lane
lane_report = "build/signoff/arf_lane_full/report.json"

[files]
synth = "$flow/synth_top/arf_top.v"
def = "$flow/arf_top/route.def"
gds = "$flow/arf_top/arf_top.gds"

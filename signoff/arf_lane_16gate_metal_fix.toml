include = "signoff/arf_lane_16gate.toml"

# Run with -D flow=build/flow/metal_fix: the fixed lane's DEF and GDS, and the base synthesis netlist
# beside them, since a metal-only fix keeps the function.
[frozen]
start = "build/flow/arf_lane/route.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only fix rewires spare cells of the routed lane and changes no cell, fill or pin"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

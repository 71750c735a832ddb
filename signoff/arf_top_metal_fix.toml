include = ["signoff/arf_top_common.toml", "signoff/arf_top_revision.toml"]

# The top holds over 10,000 cells, so the decks run as at a release. The kit's extra rules run in
# arf_top_metal_fix_drc, on the same files.
[decks]
extra_rules = false

[frozen]
start = "build/flow/arf_top/route.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 1.3 is a metal-only fix that rewires spare cells of release 1.2's routed top and changes no cell, fill or pin"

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

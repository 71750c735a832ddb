include = ["signoff/arf_lane_16gate.limits.toml", "signoff/arf_lane_common.toml"]

# The lane holds over 10,000 cells, so the decks run as at a release. The kit's extra rules run in
# arf_lane_16gate_drc, on the same files.
[decks]
extra_rules = false

include = ["signoff/arf_top_16gate.limits.toml", "signoff/arf_top_common.toml"]

# The top holds over 10,000 cells, so the decks run as at a release. The kit's extra rules run in
# arf_top_16gate_drc, on the same files.
[decks]
extra_rules = false

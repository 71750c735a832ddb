include = ["signoff/arf_top_16gate.limits.toml", "signoff/arf_top_common.toml"]

# DRC with the kit's extra rules too, which the signed-off configuration leaves out as at a release.
# Run it with --only drc.

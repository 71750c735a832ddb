include = ["signoff/arf_lane_16gate.limits.toml", "signoff/arf_lane_common.toml"]

# DRC with the kit's extra rules too, which the signed-off configuration leaves out as at a release.
# Run it with --only drc.

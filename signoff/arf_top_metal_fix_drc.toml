include = ["signoff/arf_top_common.toml", "signoff/arf_top_revision.toml"]

# DRC of the fixed top with the kit's extra rules too, which the signed-off configuration leaves out as
# at a release. Run it with --only drc.

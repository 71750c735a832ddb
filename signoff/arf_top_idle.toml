include = "signoff/arf_top.toml"

# Idle power between bursts, recorded and not a goal, over the window of arf_lane_idle. Each lane counts
# with the power_mw of the arf_lane_idle run on the same lane layout (revision 1.1, in place of its
# whole run). Run it with --only power.
[power]
from_ns = 508000
macro_mw.arf_lane = 7.200

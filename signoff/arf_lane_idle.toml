include = "signoff/arf_lane.toml"

# Idle power between bursts, recorded and not a goal. The window is the end of the workload run, from
# just after the last output beat (507,036 ns in release 1.0), while the bench writes STATUS over the
# ring and then waits. Run it with --only power: the top takes each lane's power from the newest whole
# run on the lane's layout, and a whole run of this file would be one.
[power]
from_ns = 508000

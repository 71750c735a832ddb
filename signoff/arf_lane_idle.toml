include = "signoff/arf_lane.toml"

# Idle power between bursts, recorded and not a goal. The window is the end of the workload run, from
# just after the last output beat (507,036 ns), while the bench writes STATUS over the ring and then
# waits. Run it with --only power.
[power]
from_ns = 508000

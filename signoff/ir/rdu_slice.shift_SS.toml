# ============================================================================
# rdu_slice.shift_SS.toml : static IR drop variant of rdu_slice
# ============================================================================
# Run with: signoff run signoff/ir/rdu_slice.shift_SS.toml --only power,ir
# The shift load at the SS corner: 2,000 test periods of random scan data on
# all eight chains, counted after 600 periods that load the longest chain
# (505 flops). Slice 0 is simulated as its netlist, so its own chains carry
# the pattern. The whole run judges the functional load at the typical
# corner.
include = "signoff/rdu_slice.toml"

[power]
mode     = "shift"
corner   = "SS"
workload = "test=shift +shift_fill=600 +shift_cycles=2000"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"

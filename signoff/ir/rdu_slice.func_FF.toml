# ============================================================================
# rdu_slice.func_FF.toml : static IR drop variant of rdu_slice
# ============================================================================
# Run with: signoff run signoff/ir/rdu_slice.func_FF.toml --only power,ir
# The functional load at the FF corner: a 4,096-word job with every core
# port valid and L2 always ready, counted over the 3,000 steady cycles in
# which every port takes a beat each 4/LANES cycles and every slice's
# accumulator takes a flit each cycle. The whole run judges the functional
# load at the typical corner.
include = "signoff/rdu_slice.toml"

[power]
mode     = "func"
corner   = "FF"
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

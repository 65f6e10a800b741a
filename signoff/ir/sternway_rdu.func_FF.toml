# ============================================================================
# sternway_rdu.func_FF.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.func_FF.toml --only power,ir
# The functional load at the FF corner: a 4,096-word job with every core
# port valid and L2 always ready, counted over the 3,000 steady cycles in
# which every port takes a beat each 4/LANES cycles and every slice's
# accumulator takes a flit each cycle. The whole run judges the functional
# load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "func"
corner   = "FF"
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
# By default each slice copy counts with its own whole run's power (func
# load at TT). Here it draws its power at this variant's load and corner:
# run 027's rdu_slice.func_FF variant read 39.92 mW, banks included, over the
# steady window of its own workload run.
macro_mw.rdu_slice = 39.92

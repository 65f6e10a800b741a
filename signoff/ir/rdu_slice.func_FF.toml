# ============================================================================
# rdu_slice.func_FF.toml : static IR drop variant of rdu_slice
# ============================================================================
# Run with: signoff run signoff/ir/rdu_slice.func_FF.toml --only power,ir
# The func load at the FF corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/rdu_slice.toml"

[power]
mode     = "func"
corner   = "FF"
workload = "test=workload"

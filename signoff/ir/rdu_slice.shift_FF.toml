# ============================================================================
# rdu_slice.shift_FF.toml : static IR drop variant of rdu_slice
# ============================================================================
# Run with: signoff run signoff/ir/rdu_slice.shift_FF.toml --only power,ir
# The shift load at the FF corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/rdu_slice.toml"

[power]
mode     = "shift"
corner   = "FF"
workload = "test=shift"

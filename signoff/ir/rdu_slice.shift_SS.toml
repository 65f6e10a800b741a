# ============================================================================
# rdu_slice.shift_SS.toml : static IR drop variant of rdu_slice
# ============================================================================
# Run with: signoff run signoff/ir/rdu_slice.shift_SS.toml --only power,ir
# The shift load at the SS corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/rdu_slice.toml"

[power]
mode     = "shift"
corner   = "SS"
workload = "test=shift"

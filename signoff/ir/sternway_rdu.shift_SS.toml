# ============================================================================
# sternway_rdu.shift_SS.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.shift_SS.toml --only power,ir
# The shift load at the SS corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "shift"
corner   = "SS"
workload = "test=shift"

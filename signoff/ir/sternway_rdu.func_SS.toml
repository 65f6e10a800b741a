# ============================================================================
# sternway_rdu.func_SS.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.func_SS.toml --only power,ir
# The func load at the SS corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "func"
corner   = "SS"
workload = "test=workload"

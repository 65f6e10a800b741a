# ============================================================================
# sternway_rdu.func_FF.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.func_FF.toml --only power,ir
# The func load at the FF corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "func"
corner   = "FF"
workload = "test=workload"
# By default each slice copy counts with its own whole run's power (func
# load at TT). Here it draws its power at this variant's load and corner:
# run 017's rdu_slice.func_FF variant read 38.81 mW, banks included.
macro_mw.rdu_slice = 38.81

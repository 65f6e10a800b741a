# ============================================================================
# sternway_rdu.shift_FF.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.shift_FF.toml --only power,ir
# The shift load at the FF corner. The whole run judges the
# functional load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "shift"
corner   = "FF"
workload = "test=shift"
# By default each slice copy counts with its own whole run's power (func
# load at TT). Here it draws its power at this variant's load and corner:
# run 017's rdu_slice.shift_FF variant read 14.76 mW, banks included.
macro_mw.rdu_slice = 14.76

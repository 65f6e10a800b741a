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
# Each slice copy draws its own run's power at this load and corner: run
# 017's rdu_slice.func_FF variant read 38.81 mW, banks included. The command
# gives the slices no power by default here (0 W in power/instances.tsv).
macro_mw.rdu_slice = 38.81

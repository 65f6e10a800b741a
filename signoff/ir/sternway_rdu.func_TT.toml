# ============================================================================
# sternway_rdu.func_TT.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.func_TT.toml --only power,ir
# The func load at the TT corner, as the whole run judges it, with the
# slices' power stated (the whole run counts them at 0 W).
include = "signoff/sternway_rdu.toml"

[power]
mode     = "func"
corner   = "TT"
workload = "test=workload"
# Each slice copy draws its own run's power at this load and corner: run
# 017's whole sign-off run (TT) read 34.00 mW, banks included. The command
# gives the slices no power by default here (0 W in power/instances.tsv).
macro_mw.rdu_slice = 34.0

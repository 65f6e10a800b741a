# ============================================================================
# sternway_rdu.shift_FF.toml : static IR drop variant of sternway_rdu
# ============================================================================
# Run with: signoff run signoff/ir/sternway_rdu.shift_FF.toml --only power,ir
# The shift load at the FF corner: 2,000 test periods of random scan data on
# all eight chains, counted after 5,000 periods, more than the longest chain
# (4,734 flops). The slices are simulated as their RTL, whose scan_out is
# tied to 0, so of the top's 5,542 scan flops only the 937 of the column 0
# segments carry the pattern. The 4,605 flops behind the slices hold a
# constant: their clocks toggle and their data does not. The whole run
# judges the functional load at the typical corner.
include = "signoff/sternway_rdu.toml"

[power]
mode     = "shift"
corner   = "FF"
workload = "test=shift +shift_fill=5000 +shift_cycles=2000"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
# By default each slice copy counts with its own whole run's power (func
# load at TT). Here it draws its power at this variant's load and corner:
# run 027's rdu_slice.shift_FF variant read 11.23 mW, banks included, over the
# 2,000 loaded shift periods of its own shift run.
macro_mw.rdu_slice = 11.23

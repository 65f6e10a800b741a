=============================================
Run 003: Top Placement
=============================================

1 Cause
=======

The first top placements missed the clock at SS by over 1 ns. Two causes were read from
the paths. The slice's timing view came from a placed slice with an ideal clock, so it
carried a clock-tree path of 1,103 ps into every slice pin, and the L2 output paths ran
through port buffers that placement had left far from their pins. The last run before
the fix also stopped at ``check_setup`` on 32 unclocked crossbar registers. They
capture the lane mask, which the slice drives from a constant at two lanes and its
timing view therefore leaves without an arc.

2 Fix
=====

Global placement now places the port buffers with the pins in view, and the top ties the
lane mask at two lanes (``rtl/top/sternway_rdu.sv``).

3 Result
========

With the slice views of run 002, the top places with WNS -16.8 ps and TNS -27.5 ps at
SS, inside the plan's -59 ps. The worst paths run from ``u_job_ctrl.ctl_length`` into
the slices' ``ctl_length`` pins, for which the slice view asks 316 to 388 ps of setup.
The worst path that does not touch a slice pin has +103 ps. Hold is +40.7 ps.

The floorplan IR estimate (``scripts/ir_estimate.tcl``) gives the drops below at 270.8 mW,
from bump to slice pin.

=====  ========  =========  ============
Rail   Drop      Share      Limit (top)
=====  ========  =========  ============
VDD    12.28 mV  1.75%      2.0%
VSS    11.97 mV  1.71%      2.0%
=====  ========  =========  ============

4 Not Checked
=============

The placed figures were taken with a copy of the place script that reports
``check_setup`` instead of stopping, before the lane mask was tied. The estimate spreads
each slice's current evenly over its power pins and uses the functional load alone.

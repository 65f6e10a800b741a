=============================================
Run 002: Slice Placement and the ABC Script
=============================================

1 Cause
=======

The first placement of the full slice missed the clock at SS by 169.8 ps. Its worst
paths ran through the FP32 adders, each with over 25 cells, and the netlist had come from
ABC's speed script with a delay target at the clock period. ABC's delay model has no
wires and no clock margins, so the target traded real slack for area.

2 Fix
=====

Synthesis (``flow/slice/1_synth.tcl``) now maps with ABC's area script, which maps for
least delay, and gives no delay target. The adders also lost their stock full-adder map,
which is slow on ASAP7.

3 Result
========

The figures before and after are given below. The logs of the first run were not kept,
so its figures are those that the flow printed at the time.

=================================  ================  ================
Figure                             Speed script      Area script
=================================  ================  ================
Cells after synthesis              27,650            29,320
Cell area after synthesis (um2)    3,440             3,519
Placed WNS at SS (ps)              -169.8            +27.1
Placed TNS at SS (ps)              not kept          0
=================================  ================  ================

The worst placed path after the fix, from ``4_place.timing.rpt``, runs from
``u_tree.gen_lane[0].u_pair_high.sum[28]_reg`` to
``u_tree.gen_lane[0].u_final.mid_near_diff[16]_reg`` through 21 cells with +27.1 ps of
slack. The placed L is 48.8% used, 54.8% projected to the final layout, and the eight
chains hold 504 to 505 flops each.

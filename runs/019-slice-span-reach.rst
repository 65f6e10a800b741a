===============================================
Run 019: Slice Tree Drivers Within One Pair Pitch
===============================================

1 Changes
=========

Slice flow of commit 5f700b6 in a trial build folder, from run 017's placed database
(the stages up to placement are unchanged, so their results were taken as built). The
tree stage lets a clock driver move up to one strap-pair pitch (2.7 um) to an M5 strap
pair that stands inside the horizontal span of its loads; the reach elsewhere stays
1.6 um. Four threads for every stage but detailed routing (twelve).

The cause, from run 017's func FF IR variant:

.. code-block:: text

   static drop 0.40623% on VDD (3.13 mV) at clkbuf_0_u_accum.h1_clk (92.556, 59.13), against 0.4%

A session on the power grid of run 017 (``3_pdn.odb``) listed the pairs that reach each
row. They stand 2.7 um apart, but in the row of that buffer they stop at x 90.58 um and
start again at 114.88 um, around the banks' own grid. The buffer's centre stood about
2 um from the last pair, beyond the 1.6 um reach.

2 Result
========

.. code-block:: text

   [INFO FLW-0066] clock drivers on strap pairs: 439 moved, 86 left in place   (run 017: 397, 128)
   clkbuf_0_u_accum.h1_clk  BUFx12f at (90.072, 59.13), width 0.972 um: centre 90.558 um,
                            on the pair at 90.576 um
   tree:          setup_wns_slow_ps 14.2, hold_wns_fast_ps 10.0, hold_area_pct 4.99,
                  skew_slow_ps 27.5      (run 017: 15.1, 10.0, 4.99, 26.3)
   global route:  setup_wns_slow_ps 8.8, hold_wns_fast_ps 9.0, hold_area_pct 5.25,
                  skew_slow_ps 36.0      (run 017: 10.3, 8.9, 5.26, 36.0)
   detailed route: 8,527, 1,209, 840 and 21 markers after iterations 0 to 3
                  (run 017: 8,790, 1,208 ...), stopped there

The detailed route was stopped on purpose in its fourth iteration. The top's whole
sign-off run of run 018 and this route were running together, and the kernel's
out-of-memory killer ended the sign-off run (47 GB, no swap). The route was ended so
that the sign-off run could start again alone.

3 Diagnosis
===========

The move takes the worst point of run 017 onto a strap pair, and the tree and global
route figures stay within 1.5 ps of run 017's. Whether the func FF drop now meets 0.4%
is not measured: the slice was not routed to the end, so no IR variant ran on it.

4 Not Checked
=============

No final database, GDS or views; no sign-off run and no IR variant. The top of run 018
stands on run 017's slice, not on this one.

5 Next
======

Route this slice to the end, run the four IR variants and a whole sign-off run, and build
the top on its views.

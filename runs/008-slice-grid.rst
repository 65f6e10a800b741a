=============================================
Run 008: Slice Power Grid Against Its IR Share
=============================================

1 Result
========

The slice's static drop in run 007 was 1.14% on VDD and 1.31% on VSS against its 0.4%
share. The grid was rebuilt on a copy of the routed slice of commit 9bbc94c with new
pitches, and ``signoff run --only power,ir`` was run on each copy at the functional load
and the typical corner. The tool's own lines were:

.. code-block:: text

   variant A, M5 and M6 at 2.7 um, M7 at 10.8 um, M5 at 1.08 um over the banks:
   fail drop/VDD: 0.55429 % (at most 0.4), 3.88 mV at bank_clock_buffer_0 (86.022, 73.17)
   fail drop/VSS: 0.643 % (at most 0.4), 4.5 mV at clkbuf_3_5__f_u_accum.gen_lane[0].u_add.sum_clk (85.914, 73.44)
   variant C, as A with M7 at 5.4 um:
   fail drop/VDD: 0.51614 % (at most 0.4), 3.61 mV at bank_clock_buffer_0 (86.022, 73.17)
   fail drop/VSS: 0.59557 % (at most 0.4), 4.17 mV at clkbuf_3_5__f_u_accum.gen_lane[0].u_add.sum_clk (85.914, 73.44)

2 Diagnosis
===========

* In run 007 the drop was 1.5 to 2 mV over all logic and up to 8 mV around the banks.
  Each bank draws 4.7 mW on the workload (the kit's Liberty), 68% of the slice's 27.7 mW
  in four 8.4 x 33.6 um macros. Its 44 M4 supply bars met only two M5 straps of each net.
* Each M2 rail reaches M5 through one stack of V2 to V4 cuts (46 ohm), so the M5 pitch
  sets the current of each stack. M5 and M6 carried 4% and 7% of their tracks in signals
  at global route, so both can run at 2.7 um.
* With the new pitches the logic away from the banks reads 0.2 to 0.9 mV. The remaining
  peak is in the 10 um channel between the west pair of banks. The rebuilt grid there
  lacked the M7 straps at x = 79.5 and 90.3 um, which pdngen dropped on the routed copy,
  so this reading is pessimistic where it peaks. A grid built before routing has them.

3 Fix
=====

The flow's grid (``flow/slice/pdn_grid.tcl``) takes M5 and M6 at 2.7 um, M7 at 5.4 um and
M5 at 1.08 um over each bank, in commit a330877. The slice is routed again on it (run
009).

4 Not Checked
=============

The copies were not routed again, so routing, DRC and timing on the new grid come from
run 009. The shift load and the slow and fast corners were not run on the copies.

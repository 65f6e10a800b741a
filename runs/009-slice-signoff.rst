================================================
Run 009: Slice on the New Grid, Whole Sign-off
================================================

1 Result
========

The slice was built from floorplan to GDS and views with the grid of commit a330877 and
the clock tree of commit 9bbc94c (the slice sources of commit 627af95 are the same),
on four threads, and put through a whole ``signoff run --record -j 4``. The verdict was
SIGNOFF OPEN: every check passed except ``ir``, which stands in ``signoff/pending``.

================================================  ========  ====================================
Checks                                            Outcome   Figures
================================================  ========  ====================================
lock, design, bench, gatesim, size, structure,    pass
equiv, rtl, crossings, placement, macros, grid,
routing, electrical, parasitics, corners, power,
sdc, constrained, exceptions, drc, lvs
coverage                                          pass      lines 100%, branches 99.2%
mutants                                           pass      96.7% of all, 100% of control
slack                                             pass      setup +39.1 ps (func, SS), hold
                                                            +6.1 ps (func, shift, capture, FF)
clocks                                            pass      port skew 16.0 ps (SS, limit 58.8)
ir                                                open      0.521% VDD, 0.577% VSS (0.4%)
record                                            n/a       18 figures written to
                                                            ``runs/signoff.csv``
================================================  ========  ====================================

The flow's own figures for the run: 33,967 cells, 4,344 um2 of cell area, hold buffers
5.23% of cell area, SLVT 0.49% of cells, register skew 30.6 ps at SS and 22.2 ps at FF, no
router marker after detailed routing. Power on the workload is 33.9 mW at TT.

The tool's lines for the drop:

.. code-block:: text

   fail drop/VDD: 0.521 % (at most 0.4), 3.65 mV at bank_clock_buffer_0 (86.022, 73.17)
   fail drop/VSS: 0.57729 % (at most 0.4), 4.04 mV at clkbuf_3_5__f_u_accum.gen_lane[0].u_add.sum_clk (85.914, 73.44)

2 Diagnosis
===========

* The drop fell from 1.14% / 1.31% (run 007) to 0.52% / 0.58%. Away from the banks the
  logic reads 0.2 to 0.9 mV.
* The peak is local. Rebuilding the grid on copies of this slice with M7 at 2.7 um, with
  M6 at 1.35 um over the banks, or both, read 0.50 to 0.51% on VDD and 0.56 to 0.58% on
  VSS: the straps above M5 no longer set it.
* Within 3.5 um of the peak the cells draw 57 uW, of which the bank clock buffer
  ``bank_clock_buffer_0`` (BUFx16f, driving both clock pins of one bank, 50 fF at 850 MHz)
  draws 27.9 uW. Its rail current reaches M5 through the V2 to V4 stacks at the straps
  beside it, each 46 ohm.

3 Next
======

Give each bank clock pin its own buffer and centre each buffer on an M5 strap pair, so
that no rail stack carries one buffer's whole current.

4 Not Checked
=============

The IR drop was judged at the functional load and the typical corner alone; the variants
in ``signoff/ir/`` were not run on this database.

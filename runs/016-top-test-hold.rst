==================================================
Run 016: Top With Shift-Mode Hold Repair, Stopped
==================================================

1 Changes
=========

Top flow of commit 0be8857, from synthesis on, on the slice views of run 015 (commit
4282e19), four threads for every stage:

* a new stage after the tree, ``6_test_hold.tcl``, times the placed top in shift mode at
  FF in a session with that corner alone and repairs hold there with a 10 ps margin, since
  no stage had repaired a test mode and sign-off read -11.3 ps on run 014;
* the ECO repairs slew and capacitance to a 20% margin (not reached in this run).

The run was stopped in its first detailed-routing iteration (10,534 markers after the
first pass) when the slice's sign-off run showed a clock slew miss that needs a new slice
(run 017), which changes the top's inputs. Nothing below routing was judged.

2 Result
========

The tool's own lines and stage figures (ps):

.. code-block:: text

   placement:     wns_ps 67.9, hold_ps 47.1, 25,766 cells
   tree:          setup_wns_slow_ps 14.9, hold_wns_fast_ps 4.8, hold_area_pct 5.59
   [INFO FLW-0221] shift mode at FF before repair: hold -9.8 ps, 3493 hold buffers
   [INFO RSZ-0046] Found 1408 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1403 hold buffers.
   [INFO FLW-0222] shift mode at FF after repair: hold 10.0 ps, 1403 hold buffers added
   global route, before repair: setup_wns_slow_ps -52.9, hold_wns_fast_ps -2.8
   global route:  setup_wns_slow_ps 10.0, hold_wns_fast_ps 5.0, hold_area_pct 7.80, no overflow

The shift-mode misses before repair were not only the AXI inputs that sign-off named in
run 014: the worst was ``u_axi_regs.l2_base[22]_reg`` to ``u_job_ctrl.l2_base_copy[22]_reg``
(-9.8 ps), and most of the rest were ``core_data`` inputs into the slices of one phase
(-8.8 ps), which the own flat-timing check had also shown in run 014 (-14.8 ps at a slice's
core input skid). One hold buffer on each of 1,403 paths brought the hold buffer area to
7.80% at global route, against run 014's 5.41%, and within 0.2 points of the 8% limit
before the ECO adds its own.

Core clock spread from the tree stage's report: 146.3 ps at SS (run 014: 102.6 ps at
global route). A session on the global-route database (placement wire estimates) read the
arrivals of every top register at SS:

.. code-block:: text

   earliest  u_job_ctrl.start_capture_reg/CLK                 745.5 ps  column 3
   ...       most registers                                   769 to 806 ps
   late      u_crossbar.u_source_4.u_input_skid.*_valid_reg   840 ps    column 0
   latest    u_drain.u_merge_0.priority_mask[1]_reg/CLK        887.1 ps  column 0

   chain of the latest: clkbuf_2_1__f_clk_column[0]_regs (216.8, 122.9)
     -> max_length11027 BUFx6f (201.6, 128.3) -> wire11026 BUFx4f (149.3, 129.9) -> register

3 Diagnosis
===========

The latest register sits about 67 um west of the leaf buffer whose cluster it joined, and
the wire-length repair put two buffers on that leaf branch (``max_length*``, ``wire*``),
which add about 80 ps over the column's other registers. The spread of the core domain is
set by such outliers and not by the columns' means (769 to 807 ps at SS).

4 Next
======

Keep each register within reach of its leaf buffer at the tree (a limit on the clustering
diameter of the tree builder, or a leaf buffer of its own for a far sink), so that no
wire-length buffer lands inside the tree, and judge the spread at the tree stage. The
hold buffer area of the shift-mode repair is to be read again once the tree is tighter,
since the phase skew sets how much of the core input hold is missed.

5 Not Checked
=============

Detailed routing, the ECO, the final database and every sign-off check of the top were
not reached in this run.

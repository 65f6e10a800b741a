=====================================================
Run 020: Top Column Segments, Stepped ECO, Tie-Off
=====================================================

1 Changes
=========

Top flow on run 017's slice, which passes its whole run again on its GDS as streamed by
the flow's content rule (SIGNOFF PASS, 28 checks, recorded in ``runs/signoff.csv``).
Four threads for every stage but detailed routing (twelve).

* RTL (commit d817b35): at ``LANES = 2`` the crossbar's receive side ties the lane mask
  ``xbr_flit[77:76]`` as its send side does. Synthesis has 16 flops fewer and 16 tie
  cells. The reason is run 018's ``rtl`` check, whose 16 differing destination skid
  registers (bit 77) and slice pins ``xbr_flit[76]`` carried that constant.
* Test-mode reset bound (commit 78b6d68): each reset wire is bounded to the edge of the
  phase that clocks its registers (1,250 to 3,750 ps, and 5,000 ps on phase 0), from
  the tester's reset timing stated in the integration notes.
* Placement: the two clock gates of every skid buffer stand side by side at their
  midpoint (29 pairs).
* ECO stage (``7_eco.tcl``): repair in steps of one session each (func at SS and FF, then
  capture and shift at SS and at FF alone), each only where it finds a miss, and a route
  step that keeps every wire but those of the touched nets and of their neighbours.
* Global route: slew repaired to a 20% margin and hold to 15 ps, so that the ECO can
  pass the detailed route on.

2 Column Segments, Tried and Left Out
=====================================

Every clock sink of the top (the registers and clock gates behind column mux c, and the
mux) was to lie in its column's spine segment. Four trials, all from this run's
synthesis:

==================================  ===================================================
Trial                               Result
==================================  ===================================================
Regions given to the global placer  GPL-0307, divergence: the placer treats a region as
                                    closed to every other cell, so the 15,000 cells
                                    outside any region lost the spine
Regions at legalization only        the detailed placer had not finished after 15
                                    minutes, twice; stopped
Sinks moved to the nearest edge,    663 of 948 sinks of column 0 and 661 of 1,485 of
held, global placement again        column 3 moved, up to 162 um; tree: core spread
                                    66.1 ps SS, 49.2 ps FF, no late-register tap;
                                    global route still overflowing after 11 extra
                                    iterations (run 018: 2), stopped
Sinks spread over the half          placed WNS -77.0 ps (column 3's reset copy to
segment next to their edge          ``l2_valid``), 28,096 cells; tree: 73.3 ps SS,
                                    50.6 ps FF, 2 taps, hold area 3.45%; global route
                                    overflowing after 15 extra iterations and 50
                                    minutes, each iteration slower (3 to 7 minutes),
                                    stopped; with M4 and M6 adjustments of 0.15, 8
                                    extra iterations in 15 minutes, stopped
==================================  ===================================================

The segments bring the core spread under the 80 ps aim at the tree stage, but the
global placer had put most of columns 0 and 3's sinks in the middle of the spine, next
to the crossbar muxes that feed them, and the muxes stayed there. Moving the sinks to
their segments stretched the crossbar's east-west wires over the spine, and the global
router did not clear the overflow. The run went on without segments, with the skid
gate pairs and the late-register taps of commit 7bc0930.

3 Result Without Segments
=========================

The flow's own figures, at SS in functional mode unless stated (``build/top_b``):

.. code-block:: text

   placement:     wns_ps +8.1, tns_ps 0, hold_ps 47.5, cells 25,848
   tree:          [INFO FLW-0179] 4 late registers fed from earlier tree nets
                  (u_drain.u_merge_0.priority_mask[1]_reg, 834.7 ps against its column's 788.5 ps)
                  core clock spread, slow: 100.4 ps; fast: 56.7 ps
                  setup_wns_slow_ps 15.4, hold_wns_fast_ps 4.9, hold_area_pct 5.41
   global route:  hold margin 15 ps: setup_wns_slow_ps 2.1, hold_wns_fast_ps 8.6,
                  hold_area_pct 10.74 (over the 8% limit; route stopped, margin taken back)
                  hold margin 5 ps: setup_wns_slow_ps 10.8, hold_wns_slow_ps 15.9,
                  hold_wns_fast_ps 4.5, hold_area_pct 6.35, 2 extra iterations, no overflow

The tree stage's core spread at SS is 100.4 ps, against 146.4 ps in run 018 and the
80 ps aim, with the taps still needed for four registers of column 0. The detailed route
of this database was started and is not part of this record; the routed top of record
is still run 018's.

==========================  ==================  ==========================
Tree stage                  Run 018             Run 020
==========================  ==================  ==========================
Core spread, SS / FF        146.4 / 88.6 ps     100.4 / 56.7 ps
Late-register taps          none (before them)  4
Setup, SS                   +16.3 ps            +15.4 ps
Hold, FF                    +4.9 ps             +4.9 ps
Hold buffers                4.66%               5.41%
==========================  ==================  ==========================

4 Stepped ECO on Run 018's Routed Top
=====================================

The new ECO stage ran on a copy of run 018's routed database and SPEF
(``/var/cache`` trial folder, four threads for the repair steps, six for the route):

.. code-block:: text

   func before repair:         setup 1.6 ps, hold -6.3 ps
   func after repair:          setup 5.9 ps, hold 5.0 ps, 263 hold buffers added
   capture_slow before/after:  setup -18.8 / +34.5 ps, hold 19.1 ps
   shift_slow:                 setup 34.5 ps, hold 33.0 ps, nothing to repair
   capture_fast:               hold 5.0 ps, nothing to repair
   shift_fast before/after:    hold 2.4 / 5.0 ps, 57 hold buffers added
   route: 498 cells changed; 960 nets of theirs and 3,703 of 2,702 neighbouring cells
          routed again, every other wire kept (36,717 routed nets before the step)
   [INFO DRT-0199]   Number of violations = 5523.     (iteration 0, 64 minutes)

Capture mode finds the setup miss that run 018's sign-off read in shift and capture
(``u_slice_2/drn_valid`` into column 1's drain merge clock gate), and repairs it. The
route step kept every other wire, clock wires included, but the router's first iteration
still covers the whole die, so the step costs about as much as the whole-design route
(run 018: 31 minutes on twelve threads for that iteration). Its second iteration was at
1,329 markers after 73 minutes when the trial was stopped to give the cores to the run
above. No pin was left without access (DRT-1231) in that time. Whether the step ends at
0 markers was not seen.

5 Other Checks Run
==================

* The slice's GDS, streamed again by the content rule (its earlier copy carried date
  stamps), passes the slice's whole run again: SIGNOFF PASS, 28 checks, recorded. Its
  four IR variants pass the 0.6% share: func SS 0.367%, func FF 0.406%, shift SS
  0.122%, shift FF 0.128% (worst rail).
* ``[[inserted]]`` with ``u_slice_*/scan_in*`` was tried once more on signoff 1.6d
  (``--only equiv`` on run 018's top):

  .. code-block:: text

     ERROR equiv        0 of 1 items passed, 52 s
             error run: [[inserted]] ports: u_slice_*/scan_in* matches no port of the final netlist

* The latency monitors of ``tb/rdu_latency_tb.sv`` (``make ci-latency``) pass on all
  twelve bench runs: receive to bank write at most 8 cycles (251,936 writes), slice to
  slice without contention at most 4 (133,694 flits).
* Flat timing on run 018's final netlists with the per-phase reset bound (``make
  check-flat-timing`` with run 018's netlist and SPEF): the reset path now ends worst in
  column 2, whose phase 1 gives 1,250 ps.

  .. code-block:: text

     SLACK setup -163.7 u_slice_2/u_drain.reserved[2]_reg/D      (shift SS; run 018: -402.4 into column 0)
     SLACK setup -10.3 u_slice_3/u_input.port_count[43]_reg/D    (func SS, as in run 018)
     SLACK hold -21.0 u_crossbar.u_source_7.u_midpoint_skid.skid_data[67]_reg/SI

6 Left Open
===========

* The detailed route, the ECO and the sign-off runs of this run's top.
* The stepped ECO's route step to its end, and its run time: its first iteration costs
  as much as the whole-design route's.
* The slice's timing view has no arc from its reset input to the drain outputs in the
  test modes, and the top's reset wire misses its phase bound into column 2 in flat
  timing.
* Column segments that the global router can clear: the crossbar muxes would have to
  move with their sinks.

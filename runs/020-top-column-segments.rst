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

=========================================================================
Run 027: AXI Reset Write, One Lane Count, Scan Enable Mode, Both Levels
=========================================================================

Both levels were built from an empty ``build/`` with two RTL fixes, a new constraint mode
for the scan enable and windowed IR loads, on a build machine that held no earlier build.
The slice went from RTL to GDS, views and a whole recorded sign-off run. The top went
from synthesis through the stages listed in section 5.

1 Changes
=========

- Commit ece3ef6: ``rdu_axi_regs`` performs a write whose AW and W transfers complete on
  edge 2 of an AXI reset. ``write_perform`` was gated by ``rst_idle``, so such a write
  came to its performing edge (edge 3) with the gate already closed and was cleared by
  the state reset of edge 4. A START taken that way was accepted and lost. The bench's
  ``reset_start`` run, which now ends with the ``axi_reset_write`` sequence (commit
  37d576f), fails on the earlier RTL:

  .. code-block:: text

     ERROR at 13801.360 ns (clk_core cycle 11735): START on clk_axi edge 2 of an AXI
     reset lost: 0 of 32 results, 0 beats on port 0

- Commits ec62330 and 4c2d806: one lane count for the top and every slice. The slices
  were instantiated without a parameter and kept two lanes in a one-lane build, while
  INFO and the lane-mask ties followed the top. Passing ``#(.LANES (LANES))`` to each
  copy (ec62330) broke the slice's sign-off, where the top RTL is bench code: its design
  check refused the eight overrides (``bench/parameters``) and the slice netlist of the
  gate-level runs has no LANES parameter (Verilator ``PINNOTFOUND``). The define
  ``RDU_LANES`` (2 when not given) now sets the slice's LANES default and the top's
  LANES, a localparam (4c2d806). ``tb/run_lanes.sh`` (``make ci-lanes``, commit ff0d0a0)
  builds the bench at both counts:

  .. code-block:: text

     earlier RTL   LANES=1: INFO 1, beat every 2.00 to 2.00 cycles on 32 ports, expected 4.00
     fixed RTL     LANES=1: INFO 1, beat every 4.00 to 4.00 cycles on 32 ports, expected 4.00
                   LANES=2: INFO 2, beat every 2.00 to 2.00 cycles on 32 ports, expected 2.00

  At two lanes the slice's synthesized netlist is byte-identical to the one before the
  change, so no slice stage after synthesis ran again for it.

- Commits a79ed06, faadd5e and 3ca4a4e: a ``scan_enable`` constraint mode at both levels
  (section 6). The top's ``shift.sdc`` and ``capture.sdc`` now share ``test.sdc`` and
  differ only in the value of ``scan_en``. Commits d60a536 and 3ca4a4e make the bench's
  tester follow the rule and assert it.
- Commit 9ef7a33: the IR variants count their load over a window (section 4).
- Commit aac413f: the timing summaries give the scan enable tree and the crossings
  between ``clk_core`` and ``clk_axi``.

2 Slice
=======

The slice's stages are the same as those of the release build at commit 10c24ef. Its
clock tree stage reproduced that build's figures exactly (setup +15.0 ps at SS, hold
+9.9 ps at FF, skew 25.6 ps, hold buffers 4.99%), and its final database reads:

.. code-block:: text

   7_final, func     setup +38.3 ps (SS), hold +6.9 ps (FF), 33,997 cells,
                     hold buffers 5.27% (3,142), SLVT 0.17%, skew 32.6 ps (SS),
                     clock pin slew at most 43.5 ps, 0 router markers

The stages took about 40 minutes of run time from an empty folder, 22 of them (1,336 s)
in detailed routing on twelve threads.

3 Slice Sign-Off
================

The first whole run failed only its record. The new mode times the shift and the capture
paths and the SE pins together, and the bench prints the steady window and a whole
400-period shift window:

.. code-block:: text

   FAIL  record       16 of 20 items passed
           fail listed: 2 figures are not in runs/signoff.csv: bench_steady_end_ns, bench_steady_start_ns
           fail excepted_endpoints: 835, recorded as 558
           fail exceptions: 10, recorded as 9
           fail timed_endpoints: 39733, recorded as 26746

These figures were renewed with ``--only bench,sdc,constrained,exceptions --record``, and
the whole run again gave:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.038503 hold_slack_ns=0.006914 power_mw=33.997

4 Slice IR Variants
===================

The shift variants now run 600 test periods to load the 505-flop chains and count the
next 2,000, and the functional variants count the 3,000 steady cycles of the workload.
All four pass the slice's 0.6% share:

.. code-block:: text

   variant    window      power     VDD drop   VSS drop
   func SS    3,528 ns    31.79 mW  0.387%     0.346%
   func FF    3,528 ns    39.92 mW  0.430%     0.378%
   shift SS   10,000 ns    8.90 mW  0.105%     0.091%
   shift FF   10,000 ns   11.23 mW  0.115%     0.097%

Run 017's unwindowed variants read 31.12, 38.81, 11.97 and 14.76 mW. The shift figures
fell because the functional job after the shift is no longer counted. The top's variants
now take these powers for each slice copy.

5 Top
=====

The top was built from synthesis on this slice's views:

.. code-block:: text

   stage          setup (SS)  hold (FF)  cells    hold buffers
   4_place        +56.4 ps    .          25,759   .             (ideal clocks)
   6_cts          +7.5 ps     +4.6 ps    30,463   4.91%
   6_test_hold    shift-mode hold at FF -12.8 to +10.0 ps, 322 buffers
   7_groute       +11.3 ps    +5.0 ps    30,957   5.55%         overflow 0
   7_route        0 router markers, 2,530 s of detailed route on twelve threads
   7_eco steps    +21.7 ps    +5.0 ps    514 hold buffers (func), 206 (capture FF), 35 slew buffers
   7_eco route    0 router markers, 2,574 s; 823 cells changed, 36,952 nets rerouted

The one ECO round of commit f989613 ran here for the first time with its route. Its
repair left every mode at or above the 5 ps margins on the routing stage's wires, but
after its whole route the threshold-voltage stage read:

.. code-block:: text

   [INFO FLW-0276] slack_func_slow: setup -18.0 ps, hold -14.9 ps
   [INFO FLW-0276] slack_func_fast: setup 236.5 ps, hold -16.1 ps
   [INFO FLW-0279] setup_func: u_slice_7/core_valid[0] from -18.0 to -3.9 ps

The setup endpoints are core port inputs of slices 3 and 7 behind the func repair's hold
buffers, which the route made slower. That stage first stopped at its hold_shift step with
``expected integer but got "15.99"``: a guard cost was summed with ``dict incr``, which
takes integers only, and failed at the second swap of one instance. Commit e15c89f
mends the sum, and the stage ran again from its start.

The final database's timing (``8_report.tcl`` and ``make reports``, one session a mode
and corner):

.. code-block:: text

   mode         setup SS   hold SS    setup FF   hold FF
   func         -3.9 ps    -14.9 ps   +240.9 ps  -16.1 ps
   capture      +93.9 ps   -14.9 ps   +607.7 ps  -16.1 ps
   shift        +93.9 ps   +28.6 ps   +607.7 ps  +5.1 ps
   scan_enable  +93.9 ps   -14.9 ps   +607.7 ps  -16.1 ps

Every hold miss is one endpoint,
``u_crossbar.u_source_0.u_midpoint_skid.skid_data[34]_reg/SI`` from ``main_data[74]_reg``
of the same skid, whose registers sit behind two clock gates; the next endpoint has +5.0 ps
at FF. The threshold-voltage stage's hold_func step swapped the launching flop to RVT
(``from -16.1 to -8.1 ps``), but the final database reads -16.1 ps, so that swap did not
reach it; why was not read. The setup miss is ``u_slice_7/core_valid[0]`` at -3.9 ps.

6 Scan Enable
=============

Every sign-off mode held ``scan_en`` by case analysis, so no mode timed its paths. The
tester's rule is now written down and a ``scan_enable`` mode leaves ``scan_en`` free in
test mode, where its paths to the SE pins of the scan flops and clock gates, and to the
slices, are timed together with the shift and capture paths that it selects.

The first rule was one dead cycle: no test clock pulses in the period of a change. On the
top's placed database (ideal clocks, estimated wires) column 3's slices then missed it:

.. code-block:: text

   u_slice_3/scan_en (rdu_slice)   required 3143.2   arrival 3835.1   slack -692.0 (VIOLATED)

The path is the top's scan enable tree, about 27 BUFx24 slew-repair buffers in a chain
from the west test port to column 3, and the slice view's setup arc of 1,658.5 ps
carries the slice's own chain. The trees reach every endpoint of their level but were
built by electrical repair alone, so they are chains and not balanced trees:

.. code-block:: text

   level   database                 endpoints  insertion   spread
   slice   7_final, SS (extracted)  4,072      1,931.6 ps  1,800.4 ps
   slice   7_final, FF (extracted)  4,072      1,070.7 ps  1,007.4 ps
   top     7_groute, SS (estimate)  5,608      3,168.0 ps  3,102.7 ps
   top     7_groute, FF (estimate)  5,608      2,083.9 ps  2,051.9 ps

Rebuilding the trees reruns both levels from placement, so the tester stops the clocks
for two periods instead. ``scan_en`` changes within one phase step of the first
left-out ``clk_test`` rise, and phase p next pulses two periods and p phase steps after
it. On the same placed database the worst path then reads +4,308 ps (``u_slice_3``),
and hold at least +1,078 ps. The slice's own mode keeps the single-cycle check with half
the period outside, which is stricter than the rule; in the slice's sign-off it reads
+436.6 ps at SS. The bench's shift run keeps both periods dead, and two monitors assert
the rule. A copy with one dead cycle fails them:

.. code-block:: text

   ERROR at 2020.000 ns (clk_core cycle 0): test clock edge 4.400 ns after a scan_en
   change, expected at least 8.750 ns

7 Crossings between clk_core and clk_axi
========================================

The worst register paths between the two clocks, from the timing summaries of the final
database (extracted wires, one corner a session):

.. code-block:: text

   from      to        setup (SS)  hold (FF)
   clk_core  clk_axi   +597.3 ps   +14.0 ps
   clk_axi   clk_core  +695.9 ps   +16.8 ps

At global route, with estimated wires, the AXI-to-core hold read -5.0 ps; the ECO's hold
repair took it to +16.8 ps. A ``clk_axi`` late at the ports by d takes d from the
core-to-AXI hold and from the AXI-to-core setup, and one early takes it from the other
two, so the block tolerates 14.0 ps late and 16.8 ps early. The integration notes give
14 ps either way.

The scan enable paths on the final database: the top's tree reaches its last SE pin or
slice pin 4,022.7 ps after the port's first stage at SS (spread 3,972.5 ps; 2,990.7 ps at
FF). The worst scan enable path has +3,429.3 ps setup at SS (``u_slice_3/scan_en``) and
+876.0 ps hold at FF.

8 Sign-Off and Checks of the Top
================================

The whole ``signoff`` run on the final database (sign-off 1.6d, 58 minutes):

.. code-block:: text

   FAIL  slack        47 of 60 items passed
           fail setup/func/SS: -0.003936 ns, core_valid[28] to u_slice_7/core_valid[0]; 1 of 16465 endpoints miss
           fail hold/func/FF: -0.016064 ns, u_crossbar.u_source_0.u_midpoint_skid.main_data[74]_reg/QN to
                              u_crossbar.u_source_0.u_midpoint_skid.skid_data[34]_reg/SI; 1 of 16460 endpoints miss
           (and the same hold endpoint in shift, capture and scan_enable at SS, TT and FF)
   FAIL  clocks       34 of 38 items passed
           fail slew/func/TT: 66.178 ps (at most 60), u_crossbar.u_source_6.u_input_skid.main_valid_reg/CLK; 3 of 5542 pins over
   FAIL  record       18 of 21 items passed
           fail excepted_endpoints: 12099, recorded as 594
           fail timed_endpoints: 72403, recorded as 50096
   SIGNOFF FAIL sternway_rdu (not signed off): 27 passed; failed: slack, clocks, record

Bench, gatesim, equiv, rtl, crossings, electrical, routing, drc, lvs, power, ir, sdc,
constrained, exceptions, levels and goals pass. The record's figures moved with the
``scan_enable`` mode, whose multicycle paths cover every SE pin and slice ``scan_en`` pin;
they were renewed with ``--only bench,sdc,constrained,exceptions --record``. The slack and
clock slew misses have rows in ``signoff/pending``.

The four top IR variants, each slice copy at its own variant's power, pass the top's 1.8%
share:

.. code-block:: text

   variant    power      VDD drop   VSS drop
   func SS    267.9 mW   1.023%     0.957%
   func FF    341.0 mW   0.861%     0.805%
   shift SS    74.8 mW   0.287%     0.267%
   shift FF    95.3 mW   0.243%     0.226%

The project's own checks (``make own-checks``):

.. code-block:: text

   scan_shift_sim   PASS   slice 8 chains, 505 flops at most; top 8 chains, 4,734 at most, 0.25%
   flat_timing      FAIL   func SS setup -29.8 ps at u_slice_7/u_input.port_count[43]_reg/D,
                           hold -14.9 ps (SS) and -16.1 ps (FF) at the sign-off hold endpoint
   clock_skew       PASS   core 94.4 ps, shift phases at most 88.3 ps (limit 100 ps)
   vt_share         PASS   SLVT 0.04% (slice 0.17%)
   hold_buffers     PASS   6.61% of the top's cell area (slice 5.27%)
   channels         PASS   widest plain channel 10.37 um

Flat timing's setup miss is the path of sign-off's, 25.9 ps worse, since the slice's
timing view gives its input checks without the derate on the slice's own tree (run 026).
The FF hold misses into the slices of runs 025 and 026 (-6.2 ps) are not the worst hold
endpoint here.

9 Not Run
=========

The hand-off views were not rebuilt from this run. No ECO after the threshold-voltage
stage was tried for the two slack endpoints and the three clock pins. The top's mutant
draw in this run has a third survivor (``mid_exp[0]`` stuck at 0 in the logic of
``exp_up2`` of ``u_slice_1.u_tree.gen_lane[1].u_final``), for which no test was written.

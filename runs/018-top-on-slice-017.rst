===============================================
Run 018: Top on the Slice of Run 017
===============================================

1 Changes
=========

Top flow of commit 48089f3 from synthesis to detailed routing, on the slice views of run
017 (commit 962cd43), in ``build/top``. The ECO stage ran twice from the same routed
database: first with commit a8290f2 (route of the touched nets, then a whole-design
route as fallback), which was ended in its fallback route's fourth iteration when the
machine's runs stopped; then with commit 8229c16, whose ECO stage is the same file as
48089f3's (destroy every wire, route the whole design), from a worktree of that commit
sharing ``build``, so that make took every stage up to detailed routing as built. The
final database, reports, GDS and picture come from that second ECO. Four threads
for every stage but detailed routing and the ECO (twelve). Against run 014 (flow abaf68d,
slice of run 009) the top flow has:

* the shift-mode hold repair at FF after the tree (``6_test_hold.tcl``, first run in
  run 016);
* an ECO that repairs slew and capacitance to a 20% margin and reads slack again after
  each repair;
* an ECO route that destroys the wires of the nets that repair touched and routes again
  with every other wire kept, and routes the whole design only if that stops or leaves a
  marker (commit a8290f2, made while this run was in detailed routing, since the ECO's
  whole-design route doubled the routing time).

2 Result
========

The tool's own lines and stage figures (ps):

.. code-block:: text

   placement:     wns_ps 68.5, hold_ps 46.2, 25,720 cells, 3,966.9 um2
   tree:          setup_wns_slow_ps 16.3, hold_wns_fast_ps 4.9, hold_area_pct 4.66
   [INFO FLW-0221] shift mode at FF before repair: hold -0.3 ps, 2884 hold buffers
   [INFO FLW-0222] shift mode at FF after repair: hold 10.0 ps, 245 hold buffers added
   global route, before repair: setup_wns_slow_ps -30.9, hold_wns_fast_ps -14.1
   global route:  setup_wns_slow_ps 11.1, hold_wns_fast_ps 2.6, hold_area_pct 5.33, no overflow
   [INFO FLW-0193] detailed routing: 0 violations, left to the ECO stage   (6,499 s on 12 threads)
   [INFO FLW-0200] routed top: setup 4.1 ps, hold -6.3 ps
   [INFO FLW-0212] routed top: 56 slew and capacitance misses
   [INFO RSZ-0034] Found 187 slew violations.     [INFO RSZ-0038] Inserted 114 buffers in 132 nets.
   [INFO RSZ-0046] Found 383 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 384 hold buffers.
   [INFO FLW-0202] 1081 nets to route again
   [INFO FLW-0214] wires of 0 touched nets destroyed; routing them again
   [INFO DRT-0195] Start 0th optimization iteration.  ... Completing 100% with 3364 violations.
   [INFO DRT-0195] Start 1st optimization iteration.  ... Completing 100% with 682 violations.
   [ERROR DRT-1231] Pin u_job_ctrl.job_active_reg/SI does not have access point
   [WARNING FLW-0215] the route of the touched nets stopped: DRT-1231
   [INFO FLW-0213] wires of 36134 nets destroyed; routing the whole design again
   whole-design route: 6,681 markers after the 0th iteration, 1,743 after the 1st and
   1,421 after the 2nd (routing stage: 5,697, 1,124 and 809); ended in its 3rd iteration

   second ECO (commit 8229c16), same repair figures as above, then:
   [INFO FLW-0213] wires of 36134 nets destroyed; routing the whole design again
   [INFO DRT-0199]   Number of violations = 10006.   (iteration 0, 31:42)
   [INFO DRT-0199]   Number of violations = 1508.    (iteration 1, 42:38)
   [INFO DRT-0199]   Number of violations = 954.     (iteration 2, 21:36)
   [INFO DRT-0199]   Number of violations = 31.      (iteration 3, 12:48)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:21:12, elapsed time = 01:51:46
   [INFO FLW-0207] after the ECO: no routing markers
   elapsed_s 7228   (the ECO stage, twelve threads)

   final database, flow reports (ps; 8_final.MODE_CORNER.metrics):
   func     SS  setup +6.9    hold -21.0      FF  setup +242.2  hold -17.7
   shift    SS  setup -12.5   hold +32.8      FF  setup +595.1  hold +2.5
   capture  SS  setup -12.5   hold -21.0      FF  setup +595.1  hold -17.7
   31,220 cells, 4,594.4 um2 without fill, tap and decap cells

The core clock spread in the tree stage's report is 146.4 ps at SS and 88.6 ps at FF
(run 016: 146.3 ps at SS). A session on the tree stage's database read the arrivals of
every top register at SS (placement wire estimates):

.. code-block:: text

   earliest  u_drain.u_merge_3.priority_mask[1]_reg/CLK          734.3 ps  column 3
   late      u_drain.u_merge_0.u_out_skid.*_valid_reg             835 ps    column 0
   latest    u_drain.u_merge_0.priority_mask[1]_reg/CLK           883.9 ps  column 0

   chain of the latest: clkbuf_2_1__f_clk_column[0]_regs (224.6, 122.6), 798.1 ps
     -> wire10944 BUFx10 (219.5, 122.6), fanout 6, 825.3 ps
     -> wire10943 BUFx4f (149.1, 129.1), 877.8 ps -> register, 44.7 um further west

3 Diagnosis
===========

* Shift-mode hold: with run 017's slice views the placed top missed shift-mode hold at FF
  by 0.3 ps only (run 016: 9.8 ps), so the test-hold stage added 245 buffers (run 016:
  1,403), and the hold buffer area was 5.33% at global route (run 016: 7.80%).
* The ECO route of the touched nets did not save time: the router's first iteration went
  over the whole design (3,364 markers after it, 30 minutes, as long as the routing
  stage's first iteration), and in its third iteration it stopped at DRT-1231 on a pin of a
  net that repair had not touched, as it did on a scan pin in run 012. (FLW-0214 counted
  0 wires because the touched nets had none left once the incremental global route had
  ended; that the global router takes them off is read from this count alone.) The fallback then
  destroyed every wire and routed the whole design again, so the ECO took the 80 minutes
  of the failed route on top of a whole route. The route of the touched nets is no gain
  with this router on this design, and commit 8229c16 takes it out again.
* Core skew: the same register as in runs 014 and 016 is the latest, and it sits about
  87 um west of its column's tree root (``clkbuf_0_clk_column[0]_regs`` at x 191 um),
  behind two buffers that wire repair put on the leaf net. Any branch from the column 0
  tree to it carries about 90 ps of buffered wire, so the fix is not a tighter leaf
  cluster alone: the register has to be driven from a point of the tree that arrives
  about 100 ps earlier (ahead of the column's root delay buffers), or placed nearer its
  column.

A trial session on a copy of the tree stage's database (not part of the flow, placement
wire estimates, SS) tried that: each top register more than 40 ps later than its
column's mean got a buffer of its own beside its clock pin, fed from the tree net above
it whose driver's arrival plus 0.9 ps/um of distance came nearest the column's mean, and
the new nets were buffered to 80 um as the tree stage does. Six registers moved:

.. code-block:: text

   BEFORE spread 149.5 (734.3..883.9)
   u_drain.u_merge_0.priority_mask[1]_reg/CLK  883.9 -> 752.9  (tap delaybuf_197_clk_core, 100.8 um)
   u_drain.u_merge_0.u_out_skid.*_valid_reg    836   -> 788    (tap clkbuf_0_clk_column[0]_regs)
   u_crossbar.u_source_4.u_input_skid.*_reg    834.2 -> 788.1
   u_reset_column_0.rst_idle_reg/CLK           828.3 -> 789.1
   AFTER spread 94.1 (734.3..828.5)

Every tap lies between the column's clock mux and the register, so the registers stay in
their column's phase in the test modes.

The tree stage of commit 7bc0930 does the same before timing repair. Run alone in a
trial folder on this run's scan database (two threads; not carried on to routing), it fed
the same six registers from earlier nets and gave:

.. code-block:: text

   [INFO FLW-0178] u_drain.u_merge_0.priority_mask[1]_reg/CLK: 879.4 ps against the column's
                   780.7 ps, fed from delaybuf_197_clk_core (675.2 ps, 101.0 um away)
   [INFO FLW-0179] 6 late registers fed from earlier tree nets
   core clock spread, slow: 91.1 ps (slice insertion 244.0 ps)     (run 018: 146.4 ps)
   core clock spread, fast: 53.1 ps (slice insertion 142.6 ps)     (run 018: 88.6 ps)
   tree:  setup_wns_slow_ps 16.3, hold_wns_fast_ps 4.9, hold_area_pct 4.65, 30,253 cells
          (run 018: 16.3, 4.9, 4.66, 30,246)

The spread is read before timing repair; the skew through the hierarchy on a routed top
with this tree is not yet measured.

4 Sign-off
==========

A whole ``signoff run signoff/sternway_rdu.toml -j 8`` on the final database (signoff
1.6d). A first whole run was ended by the kernel's out-of-memory killer (47 GB, no swap)
while run 019's slice route and the flat-timing sessions of ``make own-checks`` ran beside
it; the run recorded here ran with only the IR variants and two single sessions beside it
(peak 29.5 GB used on the machine). Its lines (``build/signoff/sternway_rdu``):

.. code-block:: text

   N/A    rebuilt      no [[rebuilt]] view is listed
   N/A    frozen       the configuration freezes nothing
   PASS   lock         2 of 2 items passed, 0 s
   PASS   size         2 of 2 items passed, 48 s
   PASS   structure    7 of 7 items passed, 69 s
   PASS   design       14 of 14 items passed, 76 s
   N/A    antenna      the kit has no antenna rules
   OPEN   equiv        5 of 6 items passed, 238 s
   PASS   bench        18 of 18 items passed, 246 s
   PASS   crossings    8 of 8 items passed, 266 s
   PASS   placement    4 of 4 items passed, 639 s
   PASS   coverage     3 of 3 items passed, 647 s
   PASS   gatesim      24 of 24 items passed, 723 s
   PASS   mutants      2 of 2 items passed, 969 s
   OPEN   rtl          4 of 6 items passed, 1006 s
   PASS   parasitics   3 of 3 items passed, 1046 s
   OPEN   electrical   16 of 19 items passed, 1048 s
   OPEN   slack        34 of 45 items passed, 1049 s
   PASS   corners      14 of 14 items passed, 1049 s
   PASS   power        4 of 4 items passed, 1232 s
   PASS   grid         7 of 7 items passed, 1244 s
   PASS   lvs          7 of 7 items passed, 1268 s
   PASS   macros       7 of 7 items passed, 1641 s
   PASS   ir           2 of 2 items passed, 1799 s
   OPEN   clocks       21 of 24 items passed, 5023 s
   PASS   exceptions   3 of 3 items passed, 5023 s
   PASS   constrained  26 of 26 items passed, 5023 s
   PASS   sdc          32 of 32 items passed, 5035 s
   PASS   routing      6 of 6 items passed, 5091 s
   PASS   drc          3 of 3 items passed, 5471 s
   OPEN   levels       0 of 1 items passed, 0 s
   PASS   goals        1 of 1 items passed, 0 s
   N/A    faults       no [[fault]] is listed for this run
   ERROR  record       0 of 1 items passed, 0 s
   levels: rdu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   record: runs/signoff.csv has no row for sternway_rdu: run once with --record, and commit it
   SIGNOFF FAIL sternway_rdu: 23 passed; failed: record; open: equiv, rtl, slack, clocks,
                electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The four IR variants and a func TT variant, each ``--only power,ir`` with its own
``--out``, with each slice's power stated by ``power.macro_mw`` (run 017's slice runs).
The func TT file was taken out again once the slice's run matched its GDS, since the
whole run then gives each slice the same 34 mW by default:

.. code-block:: text

   variant    power     slices     drop
   func SS    261.9 mW  249.0 mW   1.001%   6.31 mV
   func FF    331.0 mW  310.5 mW   0.837%   6.44 mV
   shift SS   100.7 mW   95.8 mW   0.385%   2.43 mV
   shift FF   125.8 mW  118.1 mW   0.319%   2.45 mV
   func TT    287.8 mW  272.0 mW   0.886%   6.20 mV   (the whole run: 15.8 mW, 0.562%)

``make own-checks`` (all on the final netlists and SPEF of run 017's slice and this top):

.. code-block:: text

   scan_shift_sim: PASS   slice 8 chains, 504 to 505 flops; top 8 chains, 4,725 to 4,737
   flat_timing:    FAIL   func SS setup -10.3 ps at u_slice_3/u_input.port_count[43]_reg/D
                          hold -21.0 ps (SS), -17.7 ps (FF) at ...skid_data[67]_reg/SI, every mode
                          shift and capture SS setup -402.4 ps at u_slice_0/u_drain.reserved[2]_reg/D
   clock_skew:     FAIL   func SS core 154.7 ps (690.0 to 844.7), FF 86.9 ps;
                          shift SS phase 3 128.1 ps, phases 0 to 2 66.8, 40.0, 49.0 ps
   vt_share:       PASS   slice 0.17%, top 0.07%
   hold_buffers:   PASS   slice 5.26%, top 5.89%
   channels:       PASS   slice utilization 53.4%, widest channel 10.37 um

5 Diagnosis of the Sign-off Misses
==================================

* Hold. Every failing endpoint is a scan input (SI) of a crossbar skid register, fed by
  the scan neighbour's output. The worst, ``u_crossbar.u_source_7.u_midpoint_skid``
  ``main_data[30]_reg`` to ``skid_data[67]_reg``, has its launch clock at 686.4 ps and
  its capture clock at 806.2 ps at SS: the two registers sit behind the skid's two clock
  gates, and the capture gate's branch carries one more level and a chain of eleven delay
  buffers after its leaf. The ECO repaired hold on the extracted wires of the routed
  database (-6.3 ps before, 384 buffers), then destroyed every wire, the clock nets'
  included, and routed again; the slack moved on the new wires. The flow's reports on
  the final database read the same -21.0 ps (func SS) and -17.7 ps (func FF).
* Setup in shift and capture, -12.5 ps at SS: ``u_slice_2/drn_valid`` to the enable of
  ``u_drain.u_merge_1.u_out_skid.u_skid_gate.u_icg``, a slice output into a top clock
  gate across phases (path not yet read further).
* Slew: 4 pins over at SS (run 014: 33); the ECO repairs slew with a 20% margin on the
  wires from before its reroute.
* Flat timing, shift and capture: the worst path (read in a flat session of the top and
  the eight slices at SS with the shift SDC) runs from ``rst_core_n`` through the top's
  reset bypass into ``u_slice_4``, whose reset forces its drain outputs idle without a
  register, and back through the top into ``u_slice_0``'s drain register, 1,625.9 ps
  against the SDC's 1,250 ps bound from the reset ports to register data pins. The
  slice's timing view carries no arc from its reset input to those outputs, so sign-off,
  which times the slices by their views, does not see it.
* Flat timing, func SS setup: the input ``core_valid[15]`` has its budget counted from a
  register clock pin in ``u_slice_5`` (789.1 ps), while the capturing register in
  ``u_slice_3`` is clocked at 670.9 ps: the core skew between columns 1 and 3.
* Levels: the slice's GDS was written again at 13:45, after the slice's whole run had
  judged it: the stream rule of the flow followed file dates, and ``make top`` in a new
  checkout of commit 8229c16 found ``flow/slice/stream_gds.py`` newer than the GDS and
  streamed the unchanged DEF again, with new date stamps in the file. The slice's own run
  then no longer matched the bytes. Commit bd933de streams without date stamps and on
  content alone. The slice's whole run was then repeated on the GDS as it stands, and
  the top's levels check run alone after it (its own ``--out``):

  .. code-block:: text

     SIGNOFF PASS rdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     top, --only levels: 1 of 2 items passed; fail pending/*: nothing fails under the
     pending row sternway_rdu:levels: remove the row    (the row was removed)
* Record: the command's record check (new to this run) wants the top's main figures in
  ``runs/signoff.csv``, written by a whole run with ``--record``; no such run was made.
* Power: in the whole run and in the variants as first configured, ``power/instances.tsv``
  gives each ``rdu_slice`` copy 0 W, and the command notes that the slice's power is only
  what Liberty and ``power.macro_mw`` state. Its help gives a hardened block its own
  run's power by default; the slice's whole run (``build/signoff/rdu_slice``, SIGNOFF
  PASS, 34.0 mW) had judged the GDS before it was streamed again (see Levels above).
  After the slice's run was repeated on the GDS as it stands, ``--only power`` on the top
  (its own ``--out``) noted 'each rdu_slice counts with the 34 mW of its own run' and read
  287.76 mW, so the mismatch was the cause. The variants state ``macro_mw.rdu_slice``
  from the slice's variant at their own load and corner (the default is the slice's
  whole run, TT); the first func SS variant without it, on the mismatched GDS, read
  12.9 mW and 0.564%.

6 Not Checked
=============

The whole run's power and ir counted the slices at 0 W; the power check alone was run
again after the slice's repeated run, ir was not (the func TT variant above, with the
slices at 34 mW, reads 0.886%). The tree stage of commit 7bc0930 is not in this run. No ECO of this run's misses was made.

7 Next
======

* Build the top on run 019's slice once it is routed and signed off, with the tree stage
  of commit 7bc0930.
* ECO: keep the clock nets' wires in the whole-design reroute, or route only the touched
  nets and, where the router stops at DRT-1231, destroy those nets' wires too and route
  again, so that the clock's parasitics do not move after the hold repair; and repair
  hold at every corner with its margin on the final wires in a scripted stage.
* Decide the reset ports' bound in the test modes for paths through a slice's
  reset-forced outputs, with a written reason, or give the slice's view that arc.
* Run the top whole with ``--record`` once, and commit ``runs/signoff.csv``.
* The routing stage took 108 minutes and the ECO's whole-design route 112 minutes on
  twelve threads: the two routes are most of a top build.

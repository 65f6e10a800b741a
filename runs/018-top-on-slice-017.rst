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

4 Not Checked
=============

The ECO's whole-design route was still running at the commit of this record, so the run
has no final database, GDS, netlist or SPEF yet. Nothing of run 018 has been through the
sign-off command, the IR variants or ``make own-checks``; the top's sign-off figures in the
README are still run 014's.

5 Next
======

* Sign off the top whole once a final database on run 017's slice exists: the top is
  then built with the tree stage of commit 7bc0930 and the whole-design ECO route.
* The routing stage took 108 minutes on twelve threads, and the ECO's whole-design route
  takes about as long again, so the two routes are most of a top build (synthesis to
  global route took about 35 minutes in this run).

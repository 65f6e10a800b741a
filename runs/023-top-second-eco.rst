=====================================================
Run 023: Second Top ECO on the First ECO's Wires
=====================================================

1 Changes
=========

Run 022's final top (``build/top_b``: run 021's routed database through the first ECO
of commit bb4a3f5, 0 router markers) taken through a second ECO stage,
``flow/top/7_eco2.tcl`` (commit b93825b), which ``8_final.tcl`` now reads. Its steps, one
session each, four threads, twelve for the route:

- ``extract``: parasitics of ``7_eco.odb``.
- ``clock``: two more buffers of the tree's delay cell (``BUFx12f_ASAP7_75t_L``) at the
  root of column 3's register tree (section 3).
- ``recover_func``, ``recover_capture_fast``, ``recover_shift_fast``, ``recover``: the
  hold slack through each hold buffer in each mode; those with at least 40 ps in every
  mode are taken out, at most one of a chain (section 4).
- ``func``, ``capture_slow``, ``shift_slow``, ``capture_fast``, ``shift_fast``: the first
  ECO's repair steps, on these wires, to the settings' 5 ps hold margin (section 2).
- ``route``: every wire is destroyed; every net keeps the global routes that made its
  wires but those that the repair touched or whose pins lie outside them, which get
  new ones from a whole global route; then a detailed route of every net (section 5).

The procedures that both ECO rounds use stand in ``flow/top/eco.tcl``; ``7_eco.tcl``
keeps its own copies, since moving them would change that stage's inputs and run its
two-hour route again.

2 Repair Steps and Their Margin
===============================

Three attempts of the steps, each stopped before or at the start of its route once its
hold buffer count was read:

.. code-block:: text

   attempt  hold margin  recovery  hold buffers added               top hold buffers
   1        10 ps        no        func 271, capture FF 200,        about 8.7% (not read)
                                   shift FF 164 (635)
   2         5 ps        no        func 32, capture FF 39,          8.01% (5,178), FAIL
                                   shift FF 73 (144)
   3         5 ps        yes       func 61, capture FF 39,          7.76% (5,008), PASS
                                   shift FF 73 (173), 199 removed

(``scripts/hold_buffers.tcl`` on ``7_eco2.shift_fast.odb``; the cap is 8% of the top's
cell area.) The first ECO repaired to 10 ps because its route step made new global
routes; this one keeps them, and at 10 ps it would have broken the cap. Before the
third attempt's func repair, the endpoints under 12 ps of hold slack in func at both
corners (read in a scratch session on the clock step's database):

.. code-block:: text

   slack (ps)   < 0   0 to 5   5 to 7   7 to 10   10 to 12
   endpoints     12       18       35       197        532

The third attempt's step lines:

.. code-block:: text

   [INFO FLW-0235] recover: 219 of 5034 hold buffers keep 40 ps of hold slack or more
                   in every mode; 199 are taken out
   [INFO FLW-0237] recover: func after removal: setup -35.2 ps, hold -46.8 ps
   [INFO FLW-0200] func before repair: setup -35.2 ps, hold -46.8 ps
   [INFO FLW-0212] routed top: 15 slew and capacitance misses
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0039] Resized 30 instances.
   [INFO RSZ-0038] Inserted 19 buffers in 53 nets.
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO FLW-0201] func after repair: setup 5.2 ps, hold 5.1 ps, 61 hold buffers added
   [INFO FLW-0201] capture_slow after repair: setup 6.4 ps, hold 17.3 ps, 0 hold buffers added
   [INFO FLW-0201] shift_slow after repair: setup 6.4 ps, hold 30.7 ps, 0 hold buffers added
   [INFO FLW-0200] capture_fast before repair: setup 537.5 ps, hold -8.1 ps
   [INFO FLW-0201] capture_fast after repair: setup 537.5 ps, hold 5.0 ps, 39 hold buffers added
   [INFO FLW-0200] shift_fast before repair: setup 537.5 ps, hold 2.0 ps
   [INFO FLW-0201] shift_fast after repair: setup 537.5 ps, hold 5.0 ps, 73 hold buffers added

The func setup miss before repair (-35.2 ps with both corners loaded; -24.6 ps in the
final report's SS session) is the input path of run 022's record (``core_valid[14]``
through two hold buffers into ``u_slice_3``); setup repair resized 7 cells on 4 endpoints.

3 Clock Step
============

Run 022's final database, func at SS in a scratch session (each top register's clock
pin arrival, and each slice's clock pin plus the view's 244.0 ps register insertion):

.. code-block:: text

   group                                    registers  earliest  latest   (ps)
   column 3 register tree                         100     675.9   741.8
   the other top registers and the 8 slices     5,289 + 8   712.5   787.0

All of the core clock's earliest registers hang on one net, ``clk_column[3]_regs``, and
the seven leaf nets below it (``u_job_ctrl`` with 68 registers, the column's crossbar
destinations 3 and 7 and source skids, ``u_drain.u_merge_3``, ``u_drain.u_l2_skid`` and
the column's reset copy). The tree builder balanced that branch short: it sits behind
the same delay chain as the rest of column 3 (``delaybuf_*_clk_core``, 17 ps a stage),
with fewer levels below. Two more stages of the chain's cell at its root, about 34 ps at
SS, bring the spread on the same wires from 111.1 to about 77 ps (the others at most
74.5 ps apart). The same branch holds ``u_drain.u_l2_skid.main_valid_reg``, the earliest
port register in sign-off's port skew item on run 022 (0.682 ns against a mean of
0.748 ns).

.. code-block:: text

   [INFO FLW-0233] clock step: clock_delay_column_3_regs_116170 driven by clock_delay_column_3_regs_net16170
   [INFO FLW-0233] clock step: clock_delay_column_3_regs_216171 driven by clock_delay_column_3_regs_net16171

The step times nothing itself; the repair steps after it time the new clock (func hold
before repair: -11.3 ps, from -6.3 ps on run 022's final database).

4 Hold Buffer Recovery
======================

On the clock step's database, the hold slack at the output of each of the 5,034 hold
buffers in func (both corners; ``slack_min`` of the pin), binned:

.. code-block:: text

   slack (ps)  <0  0-5  5-10  10-15  15-20  20-25  25-30  30-35  35-40  40-45  45-50  50+
   buffers     10   13   112    327    319    716  1,197    919    575    390    280  176

A hold buffer gives 20 to 33 ps at FF here (11 read with ``report_checks`` through
them). The buffers with at least 40 ps in func number 846, in capture at FF 1,590, in
shift at FF 4,014; in all three 219. A buffer that a mode does not time (``INF``) counts
as having none to spare. At most one of a chain is taken out (a buffer whose input or
output net holds a chosen one stays): 199. The removal took func hold to -46.8 ps; the
func step then put 61 buffers back, against 32 without the recovery, so the recovery
saved 170 buffers in all.

``remove_buffers`` with ``[get_cells $names]`` as its argument took out every buffer of
the design (13,648, clock tree included) in the first try; the step's count check
stopped it (FLW-0236), and the names are now passed one by one.

5 Route Step
============

.. code-block:: text

   [INFO FLW-0202] 228 cells changed, 199 removed; 452 nets of theirs, 376 with a pin
                   outside their global routes
   [INFO FLW-0218] 38093 nets keep their global routes
   [INFO FLW-0213] wires of 38472 nets destroyed
   [INFO FLW-0219] global routes of 38093 nets put back
   [INFO DRT-0199]   Number of violations = 10917.    iteration 0, 35 min
   [INFO DRT-0199]   Number of violations = 1366.     iteration 1, 52 min
   [INFO DRT-0199]   Number of violations = 917.      iteration 2
   [INFO DRT-0199]   Number of violations = 26.       iteration 3
   [INFO DRT-0199]   Number of violations = 3.        iterations 4 and 5
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:19:57, elapsed time = 02:20:55, peak = 20075.46 (MB)
   [INFO FLW-0208] after the ECO: no routing markers
   elapsed_s 8771

Every pin lay inside its net's global routes after they were put back (no FLW-0217),
and the router reached 0 markers with no DRT-1231 and no net left unrouted. Keeping the
global routes saved no router time: the whole detailed route took as long as run 022's
(142 minutes).

6 Final Database, Flow Timing
=============================

``make top-final top-gds top-reports top-image TOP_BUILD=build/top_b``, from
``8_final.<mode>_<corner>.metrics`` (one session per mode and corner):

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)   run 022
   func     SS        -37.7     -145.3     +10.9      0.0            -24.6 / +1.7
   func     FF       +227.2        0.0      +1.4      0.0           +250.8 / -6.3
   shift    SS        +28.8        0.0     +33.2      0.0             +6.4 / +33.5
   shift    FF       +554.1        0.0      +5.4      0.0           +537.5 / -5.2
   capture  SS        +28.8        0.0     +16.7      0.0             +6.4 / +1.7
   capture  FF       +554.1        0.0      +1.4      0.0           +537.5 / -6.3

Hold is met in every mode at both corners, and shift and capture setup gained 22.4 ps
(that path was not read). From the repair steps' 5.0 to 5.1 ps, hold came out at +1.4
ps at FF in func and capture, about 4 ps lower, where run 022's whole new global route
moved it by up to 16 ps.

Func setup at SS misses on five input paths, all through hold buffers
(``8_final.func_SS.timing.rpt``):

.. code-block:: text

   core_valid[30] -> u_slice_7   -37.7   hold16345, hold16130 (this round), hold12004
   core_valid[28] -> u_slice_7   -25.7
   l2_ready -> u_drain.u_l2_skid.u_skid_gate.u_icg/ENA   -24.9   hold16260 (this round), hold14725
   core_valid[31] -> u_slice_7   -24.1
   core_valid[29] -> u_slice_7   -20.3

The func step reported +5.2 ps of setup after its repair, and -35.2 ps before it, where
the SS session of the final report read -24.6 ps on the same wires: the step loads both
corners in one session, and its input budgets then differ from the ones that the SS
session (and sign-off, one corner at a time) gives. Each input's budget counts from the
register clock pin at the mean arrival (``at_mean_arrival``), here
``u_crossbar.u_source_3.u_input_skid.main_data[32]_reg/CLK`` at 807.5 ps; so the hold
repair at FF put buffers on input paths whose SS setup it read with a different
reference. The repair of input paths needs the setup and hold of one corner at a time,
as the test modes' steps already do.

Slew: 5 pins over 0.32 ns at SS (run 022: 15), worst ``_28822_/Y`` 0.359 ns, then
``_25976_/Y`` 0.354, ``_25985_/Y`` 0.350, ``_28845_/Y`` 0.336, ``_28827_/Y`` 0.324 ns.
All five are INVx2 drivers of ``receive_flit`` nets (``receive_flit[348]``, ``[12]``,
``[3]``, ``[325]``, ``[343]``), the destination 0 and 4 skid outputs into slices 0 and 4
of runs 021 and 022; their neighbours on the same bus were resized to INVx3 by the func
step (30 cells resized, 19 buffers in 53 nets). Why these five stayed as they were, above
the limit after the route, was not read.

7 Layout
========

.. image:: ../doc/images/sternway_rdu_run023.png
   :alt: run 023's final top after the second ECO's route

Drawn by the flow's ``layout_image.py`` from ``8_final.def`` (``make top-image``) and
reduced as ``make doc-images`` reduces the README's picture (which is now this one).

8 Own Checks on the Final Database
==================================

.. code-block:: text

   make check-clock-skew
   mode   corner group            registers  early_ps  late_ps  skew_ps  latest register
   func   SS     core                 37661     705.2    786.9     81.7  u_crossbar.u_dest_0.turn[5]_reg/CLK
   func   FF     core                 37661     425.5    474.4     48.9  u_crossbar.u_dest_0.turn[5]_reg/CLK
   shift  SS     phase 0               9539     773.4    843.1     69.7  u_job_ctrl.error_settle[0]_reg/CLK
   shift  SS     phase 3               9005     735.4    798.0     62.6  u_crossbar.u_dest_0.turn[5]_reg/CLK
   shift  SS     phase 2               9635     609.3    645.4     36.1
   shift  SS     phase 1               9635     661.9    698.8     36.9
   clock_skew: PASS          (run 022: core 111.1 ps at SS, FAIL)

   make check-hold-buffers   top 7.76% (5,008 hold buffers, 365.0 of 4,702.3 um2), PASS
   make check-vt-share       top SLVT 0.02% (8 of 32,667 cells), PASS

The earliest core register is now a slice register (``u_slice_3``, 705.2 ps at SS); the
clock step's estimate on run 022's wires was 77 ps, and the route added about 5 ps.

9 IR Variants
=============

``signoff run signoff/ir/sternway_rdu.<variant>.toml --only power,ir`` with its own
``--out`` (``scripts/ir_summary.py``):

.. code-block:: text

   sternway_rdu  func   SS  drop/VDD  pass  1.001 % (at most 1.8), 6.31 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  func   SS  drop/VSS  pass  0.93698 % (at most 1.8), 5.9 mV at u_slice_3 (515, 51.64)
   sternway_rdu  func   FF  drop/VDD  pass  0.83675 % (at most 1.8), 6.44 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  func   FF  drop/VSS  pass  0.78312 % (at most 1.8), 6.03 mV at u_slice_3 (515, 51.64)

Power: func SS 262.0 mW, func FF 331.2 mW. The shift SS and shift FF variants were
started and stopped in their ir step (their power step had passed), since with the whole run, its drc windows
and four variants beside each other the machine had 8 GB of its 47 GB left; they were
not run on this database (run 018: 0.39% and 0.32%).

10 Flat Timing
==============

``make check-flat-timing`` (the top's final netlist and SPEF with the eight slices'
netlists and SPEF, one session per mode and corner):

.. code-block:: text

   mode     corner  setup_ps   hold_ps  worst setup and hold endpoints
   func     SS         -68.3       7.3  u_slice_7/u_input.port_count[32]_reg/D  u_slice_1/u_input.port_count[1]_reg/D
   func     FF         228.3      -7.9  u_drain.u_l2_skid.u_skid_gate.u_icg/ENA  u_slice_2/u_input.gen_port[2].u_skid.skid_data[118]_reg/D
   shift    SS        -269.9      16.7  u_slice_2/u_drain.reserved[2]_reg/D  u_crossbar.u_dest_5.u_out_skid.skid_data[73]_reg/SI
   shift    FF         456.1      -0.6  u_drain.u_merge_2.u_out_skid.main_data[119]_reg/D  u_slice_7/u_input.gen_port[0].u_skid.main_data[33]_reg/D
   capture  SS        -269.9      16.7  (as shift)
   capture  FF         456.1      -0.6  (as shift)
   flat_timing: FAIL (every mode)       run 022: -62.0 / -7.9, -273.6 / -6.9

Func setup at SS misses on the input paths into slice 7 that sign-off's slack reads at
the slice pin (-37.7 ps there), 30.6 ps further inside the slice. Hold at FF misses
inside slices 2 and 7 on their input skids by 7.9 and 0.6 ps, where sign-off, timing
the slices by their views, reads +1.4 ps at the pins; the closing notes of the sign-off
tool put a block's hold 4 to 6 ps worse flat than alone. Shift and capture setup at SS
is the reset path into column 2 (run 022: -273.6 ps), through a slice's reset-forced outputs, which the slice's view does not carry.

11 Whole Sign-off Run
=====================

``signoff run signoff/sternway_rdu.toml --record`` on this final database
(``build/top`` linked to ``build/top_b``; sign-off 1.6d, 113 minutes, beside the flow's
reports, the own checks and the IR variants). It wrote the top's 19 figures to
``runs/signoff.csv`` (setup -0.037679 ns, hold +0.001373 ns, 287.88 mW):

.. code-block:: text

   PASS   lock, size, design, structure, bench, gatesim, coverage, crossings, power, grid,
          mutants, placement, parasitics, corners, macros, lvs, drc, ir, exceptions,
          constrained, sdc, routing, levels, goals
   OPEN   equiv        5 of 6   32 slice scan_in pins ('tool:' row)
   OPEN   rtl          4 of 6   the same 32 pins; 24 destination-skid registers undecided
   OPEN   electrical  16 of 19  slew at SS in every mode: 5 pins over; worst _28822_/Y
                                0.3592 ns, _25976_/Y 0.3537 ns (at most 0.32)
   OPEN   slack       44 of 45  setup/func/SS -37.7 ps, core_valid[30] to u_slice_7/core_valid[2];
                                6 of 16,466 endpoints miss, by 145.3 ps in all; hold passes in
                                every mode at every corner
   FAIL   clocks      24 of 25  pending/*: nothing fails under the pending row
                                sternway_rdu:clocks: remove the row
   N/A    record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sternway_rdu (not signed off): 24 passed; failed: clocks;
                open: equiv, rtl, slack, electrical

Every clocks item passes, port skew included (run 022: 66.1 ps against 58.8 ps, on the
register tree that the clock step delays); the one failing item is the pending row for
port skew, which is now taken out of ``signoff/pending``. The clocks check was not run
again after that, since it takes most of a whole run's time (its timing sessions ran 55
minutes each here).

``signoff run signoff/sternway_rdu.toml --only routing --out build/signoff/routing-r023``,
beside it: ``PASS routing 6 of 6 items passed``.

12 Scan Shift
=============

``make check-scan-shift`` on the slice's and run 023's final netlists: both pass; the
top's 8 chains shift with every flop on random data, at most 4,734 flops a chain
(balance 0.25%), the slice's at most 505 (0.20%). ``make check-channels``: PASS, widest
channel 10.37 um (``u_slice_6`` to ``u_slice_7``).

13 Not Checked
==============

The shift IR variants (section 9). The clocks check after the pending row was taken out.
The second ECO round has run only on run 022's database in ``build/top_b``, not from an
empty build folder. The top's timing summaries and hand-off views were not rebuilt from
this database.

14 Next
=======

* Repair func setup and hold in one-corner sessions (SS for setup and slew, FF for hold,
  each with the other's input budgets read in a session of its own), so that hold
  buffers on input paths do not break SS setup; then a route from the kept global
  routes, as here.
* Read why the func step's slew repair left five ``receive_flit`` drivers at INVx2.
* Give the slice's timing view the test-mode reset arcs, or the test modes a view of
  their own, for the flat reset path into column 2.

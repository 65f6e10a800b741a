===================================================================
Run 025: Third Top ECO Routed, and a Threshold-Voltage ECO Stage
===================================================================

1 Changes
=========

Run 024's third ECO stage (``flow/top/7_eco3.tcl``, commit f0b7e96 with the route step
of ba33349) run again on run 023's wires (``build/top_b``, ``7_eco2.odb``), this time
through its route: every wire destroyed and the whole design routed from the kept
global routes, as run 023 did. Four threads for the steps, twelve for the route.

A new stage follows it, ``flow/top/7_vt.tcl`` (``make top-vt``, commit 0d7a08b), and
``8_final.tcl`` now reads its database. A cell's LVT, RVT and SLVT flavors share one
layout but for the implant (the kit's LEFs differ only in the RVTN/RVTP, LVTN/LVTP
obstruction layers), so a swap between them needs no new wire. The stage mends what setup
and hold the route leaves under the flow's 5 ps margins:

- ``extract``: parasitics of ``7_eco3.odb``.
- ``slack_<mode>_<corner>``, six sessions, three at a time: the setup and hold slack of
  every cell output pin and of every register's data inputs, in func, capture and shift
  at SS and FF.
- ``setup_<mode>`` at SS: on each path under the setup margin, the next faster flavor
  (RVT to LVT, LVT to SLVT) of each data-path cell in turn, kept where the endpoint gains
  and every mode's FF hold slack at the cell (and at a register's data inputs) keeps the
  hold margin, counting the swap's early-delay loss at FF as its late-delay gain at SS
  and adding up the swaps of one path.
- ``hold_<mode>`` at FF: the same with the next slower flavor, guarded by every mode's SS
  setup slack, a swap's late-delay cost at SS counted as twice its early-delay gain at FF.
- ``finish``: the last database with a swap becomes ``7_vt.odb``, with
  ``7_vt.swaps.tsv``.

Clock gates are never swapped. A step with nothing under its margin loads no database.

The ECO's setup-report reader also got a test (``tests/cases/eco3_guard_fault.tcl``, in
``make ci``, commit aaa166b): stand-ins for the timer give it an empty report while setup
misses and a path cut short, and it stops with FLW-0264 and FLW-0263; a good report
passes, and a copy of the stage with the FLW-0264 guard taken out fails the test.

2 Threshold-Voltage ECO Tried on Run 023
========================================

The stage was first run on run 023's final database (``8_final.odb``, scratch folder),
and each mode and corner then timed by ``8_report.tcl``:

.. code-block:: text

   mode and corner   run 023 final          after 14 swaps
                     setup     hold         setup     hold
   func SS           -37.7     +10.9        -23.8     +14.8    (TNS -145.3 to -73.3)
   func FF           +227.2    +1.4         +229.2    +3.0
   capture SS        +28.8     +16.7        +28.8     +16.7
   capture FF        +554.1    +1.4         +554.1    +5.1
   shift SS          +28.8     +33.2        +28.8     +33.2
   shift FF          +554.1    +5.4         +554.1    +5.4

The setup step swapped one cell on each of the six failing paths (four HB2xp67 hold
buffers and two gates of the L2 skid's enables, RVT to LVT, 4.9 to 14.3 ps each); the
guard stopped every further swap, since the test modes' hold at FF on those inputs is
what the hold buffers are there for. The hold step took eight scan flops from LVT to RVT
(5.1 to 10.3 ps each). The stage's own figures equal ``8_report.tcl``'s. It is a mend
for small misses, not for run 023's.

3 Repair Steps and Route
========================

The repair steps ran as in run 024 and gave the same figures (func: setup -34.6 to +13.2
ps, hold +1.4 to +5.1 ps with 31 hold buffers, 0 slew pins; the test-mode steps
needed nothing).

The route step (``7_eco3_route.log``):

.. code-block:: text

   [INFO FLW-0253] 52 cells changed, 3 removed; 105 nets of theirs, 51 with a pin outside their global routes
   [INFO FLW-0254] 38613 nets keep their global routes
   [INFO FLW-0255] wires of 38663 nets destroyed
   [INFO FLW-0265] preferred access points of 29 pins of changed cells cleared
   [INFO GRT-0014] Routed nets: 38702

   iteration          violations   minutes
   0                  10,877       35.5
   1                   1,324       51.1
   2                     831       27.3
   3                      51       13.3
   4 (guides tiles)        4        8.1
   5 (guides tiles)        4        1.5
   6 (stubborn tiles)      0       11.7
   detailed route in all         148.5 (22 h of CPU on twelve threads)

   [INFO FLW-0260] after the ECO: no routing markers

The route step took 155 minutes (``elapsed_s 9301``), 148.5 of them in detailed route.
No DRT-1231 stop came, as in run 023's whole route from kept global routes (141
minutes).

Timing on the routed wires, from the threshold-voltage stage's slack sessions (one
mode and corner a session, parasitics read ahead of the SDC and again after it):

.. code-block:: text

   mode and corner   setup     hold      (ps)
   func SS           +12.2     +13.8
   func FF           +236.7    +4.3
   capture SS        +28.6     +16.3
   capture FF        +555.3    +4.8
   shift SS          +28.6     +33.7
   shift FF          +555.3    +4.8

The route moved func setup at SS by 1.0 ps (+13.2 before it) and hold at FF by 0.8 ps
(+5.1), so the repair of run 024's steps held.

4 Threshold-Voltage ECO
=======================

The 8_report sessions of the first final database (``8_final.tcl`` on the stage as of
commit 0d7a08b, which had no slew step) showed one pin over the slew limit at SS in every
mode: ``_28799_/Y``, an INVx2 (RVT) at the QN of crossbar destination 4's output skid
register for bit 51, driving ``receive_flit[371]`` 156 um to ``u_slice_4`` (41.8 fF,
of it 40.8 fF of wire), 343.7 ps against 320 ps. A scratch session on that database swapped
the driver in place: LVT 280.4 ps, SLVT 241.4 ps, with 261 ps of hold slack at FF
left. The whole sign-off run that had started on that database was stopped at 9 minutes,
and a slew step was added ahead of the setup steps (commit 95d8b5a): each driver of a pin
over its limit gets faster flavors until the pin is 5% under the limit, where every
mode's FF hold slack at the driver keeps the hold margin.

The stage's run on run 025's routed database (``7_vt_*.log``, ``7_vt.swaps.tsv``):

.. code-block:: text

   [INFO FLW-0287] slew: _28799_/Y INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L, 343.7 to 280.4 ps (limit 320.0 ps)
   [INFO FLW-0288] slew: 1 drivers swapped; 0 pins over their slew limit
   [INFO FLW-0280] setup_func: 0 swaps; func mode at slow: setup 12.2 ps, hold 13.8 ps, SLVT 0.03%
   [INFO FLW-0280] setup_capture: 0 swaps; capture mode at slow: setup 28.6 ps, hold 16.3 ps, SLVT 0.03%
   [INFO FLW-0280] setup_shift: 0 swaps; shift mode at slow: setup 28.6 ps, hold 33.7 ps, SLVT 0.03%
   [INFO FLW-0278] hold_func: 49 endpoints under the hold margin of 5.0 ps
   [INFO FLW-0280] hold_func: 1 swaps; func mode at fast: setup 236.7 ps, hold 4.3 ps, SLVT 0.03%
   [INFO FLW-0278] hold_capture: 1 endpoints under the hold margin of 5.0 ps
   [INFO FLW-0280] hold_capture: 1 swaps; capture mode at fast: setup 555.3 ps, hold 5.3 ps, SLVT 0.03%
   [INFO FLW-0280] hold_shift: 0 swaps; shift mode at fast: setup 555.3 ps, hold 5.5 ps, SLVT 0.03%
   [INFO FLW-0281] 7_vt.odb from 7_vt.hold_capture.odb, 3 swaps

   step          instance                                           from   to    gain
   slew          _28799_                                            R      L     63.4 ps of slew
   hold_func     u_drain.u_merge_3.u_out_skid.main_data[93]_reg     L      R     8.1 ps of hold
   hold_capture  u_axi_regs.length[5]_reg                           L      R     7.6 ps of hold

The other 48 func endpoints between +4.3 and +5 ps at FF are the slices' ``core_data``
inputs behind RVT hold buffers, for which no slower flavor exists, so func hold at FF
stays at +4.3 ps: met, 0.7 ps inside the flow's margin.

The final database's timing, ``8_report.tcl`` (one session a mode and corner):

.. code-block:: text

   mode and corner   setup     hold      TNS    pins over the slew limit
   func SS           +12.2     +13.8     0      0
   func FF           +236.7    +4.3      0      0
   capture SS        +28.6     +16.3     0      0
   capture FF        +555.3    +5.3      0      0
   shift SS          +28.6     +33.7     0      0
   shift FF          +555.3    +5.5      0      0

5 Final Database and Sign-off
=============================

The first whole sign-off run on the first final database was stopped at 9 minutes for the
slew pin of section 4. The second, on the final database, was killed by the kernel's
out-of-memory handler 20 minutes in (``RC=137``), while two IR variants, the flat timing
check and a CI run shared the machine's 47 GB with it; its lines up to then had all
passed. The third ran with the own checks alone beside it, then one IR variant at a time.

Whole recorded run, ``signoff run signoff/sternway_rdu.toml --record`` (sign-off 1.6d, at
commit 4c07c6e, whose flow is 95d8b5a's):

.. code-block:: text

   signoff 1.6d: sternway_rdu (block, asap7); logs in /var/cache/sternway/build/signoff/sternway_rdu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 70 s
           note: cells inside rdu_slice are not counted
   PASS  structure    7 of 7 items passed, 89 s
           note: constant outputs that are listed: 5
   PASS  design       14 of 14 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 94 s
           note: compared only with scan_en = 0, u_slice_*/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 239 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  grid         7 of 7 items passed, 706 s
   PASS  placement    4 of 4 items passed, 738 s
   PASS  rtl          7 of 7 items passed, 763 s
           note: compared only with scan_en = 0, u_slice_*/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 24 of 22297 compare points rest on 20000 random cycles (u_crossbar.u_dest_0.u_out_skid.main_data[67], u_crossbar.u_dest_0.u_out_skid.main_data[68], u_crossbar.u_dest_0.u_out_skid.main_data[69] and 21 more)
   PASS  mutants      2 of 2 items passed, 861 s
           note: survivor 10 (all): rtl/slice/rdu_bank.sv:16: u_slice_1.u_drain.gen_entry[0].gen_slot[0].u_slot_gate.clk inverted at pin rclk of u_slice_5.u_accum.u_bank_0.u_macro
           note: survivor 25 (all): u_slice_1.u_tree.gen_lane[1].u_final.mid_exp[0] stuck at 0 in 'not', in the logic of u_slice_1.u_tree.gen_lane[1].u_final.exp_up2
           note: survivor 96 (control): rtl/slice/rdu_drain.sv:47: '~in_word[0]' stuck at 1, in the logic of u_slice_0.u_drain.opens
   PASS  crossings    8 of 8 items passed, 906 s
           note: declared related, and left to timing where the SDC times them together: clk_core, clk_axi
           note: declared related, and left to timing where the SDC times them together: clk_test, clk_test_q
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n, static/u_slice_*.drn_addr[0], static/test_mode
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       7 of 7 items passed, 907 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
   PASS  power        4 of 4 items passed, 1022 s
           note: each rdu_slice counts with the 34 mW of its own run
   PASS  parasitics   3 of 3 items passed, 1462 s
   PASS  electrical   19 of 19 items passed, 1464 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      14 of 14 items passed, 1464 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        45 of 45 items passed, 1466 s
           note: timed by the project's Liberty views as given, not flat: rdu_slice
   PASS  lvs          7 of 7 items passed, 1494 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rdu_slice
   PASS  ir           2 of 2 items passed, 1732 s
           note: static, with ideal supplies: VDD at the 366 points of power.sources; VSS at the 408 points of power.sources
   PASS  drc          3 of 3 items passed, 3527 s
           note: the deck ran on 272 of the die's 1357 windows; --seed draws others
           note: 387436 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  clocks       24 of 24 items passed, 4706 s
   PASS  exceptions   3 of 3 items passed, 4706 s
   PASS  constrained  26 of 26 items passed, 4708 s
           note: timed by set_max_delay alone, with no port budget: rst_axi_n, rst_core_n
   PASS  sdc          32 of 32 items passed, 4724 s
   PASS  routing      6 of 6 items passed, 5423 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_accumulations_per_kcycle=15796 bench_lanes=2 bench_cycles=4149 bench_shift_start_ns=10 bench_shift_end_ns=2006 synth_cells=20891 die_area_um2=1.3472e+05 core_area_um2=1.3408e+05 cell_area_um2=4705.9 wire_length_um=4.7819e+05 power_mw=287.88 period_ns=1.176 setup_slack_ns=0.012243 hold_slack_ns=0.004258 timed_endpoints=50096 exceptions=16 excepted_endpoints=594 max_delays_ns=16.028 throughput_permille=987.25
   SIGNOFF PASS sternway_rdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RC=0

IR variants, ``signoff run signoff/ir/sternway_rdu.<variant>.toml --only power,ir`` with
their own ``--out`` (``scripts/ir_summary.py``):

.. code-block:: text

   sternway_rdu  func   SS  drop/VDD  pass  1.001 % (at most 1.8), 6.31 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  func   SS  drop/VSS  pass  0.93698 % (at most 1.8), 5.9 mV at u_slice_3 (515, 51.64)
   sternway_rdu  func   FF  drop/VDD  pass  0.83675 % (at most 1.8), 6.44 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  func   FF  drop/VSS  pass  0.78312 % (at most 1.8), 6.03 mV at u_slice_3 (515, 51.64)
   sternway_rdu  shift  SS  drop/VDD  pass  0.38524 % (at most 1.8), 2.43 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  shift  SS  drop/VSS  pass  0.36 % (at most 1.8), 2.27 mV at u_slice_3 (515, 51.64)
   sternway_rdu  shift  FF  drop/VDD  pass  0.31857 % (at most 1.8), 2.45 mV at u_slice_4 (74.152, 176.383)
   sternway_rdu  shift  FF  drop/VSS  pass  0.29727 % (at most 1.8), 2.29 mV at u_slice_3 (515, 51.64)

   power: func SS 261.97 mW, func FF 331.17 mW, shift SS 100.47 mW, shift FF 125.39 mW

The project's own checks on the final database (``make check-<name>``):

.. code-block:: text

   check          result  figures
   flat-timing    FAIL    func SS setup -18.9 ps (u_slice_0/u_input.last_index[10]_reg/D),
                          func FF hold -6.2 ps (u_slice_2/u_input.port_count[1]_reg/D),
                          shift and capture SS setup -274.6 ps (u_slice_2/u_drain.reserved[2]_reg/D),
                          shift and capture FF hold -0.9 ps (u_slice_7/u_input.port_count[12]_reg/D)
   clock-skew     PASS    core 83.3 ps at SS (705.0 to 788.3), 50.3 ps at FF; shift phases at most 70.5 ps
   hold-buffers   PASS    top 7.81% (5,039 buffers, 367.3 of 4,705.9 um2)
   vt-share       PASS    top 0.03% SLVT (11 of 32,703 cells; RVT 24,580, LVT 8,112)
   scan-shift     PASS    top: 8 chains, at most 4,734 flops, balance 0.25%; slice 505, 0.20%
   channels       PASS

Flat timing stays open (signoff/pending): the reset path into column 2 in the test modes
needs the slice's views to carry the test-mode reset arcs, and the flat hold misses
inside slices 2 and 7 need more hold margin inside the slice; either reruns every top
stage. Func setup in flat timing went from -68.3 ps (run 023) to -18.9 ps after the third
round's repair of the input paths; its worst endpoint moved from slice 7 to slice 0 and
was not read further.

6 What Stands
=============

Run 025's final database is the top of record, **SIGNOFF PASS** in its whole recorded
run (29 checks; ``runs/signoff.csv`` has its row), with every IR variant passing. Its
files are ``build/top_b/8_final.*`` and ``sternway_rdu.gds``; the stage databases
``7_eco3.odb`` and ``7_vt.*.odb`` stay beside them. The slice of record is run 017's
(SIGNOFF PASS, recorded).

Left open: the project's flat timing check (section 5), func hold at FF inside the flow's
5 ps margin (+4.3 ps, met), why the router loses scan-enable pins' access points when
wires are kept (run 024), the floorplan drop estimate's 2.0% share in the settings, and
the release run from an empty ``build/``: the third ECO round and the threshold-voltage
ECO have run only in ``build/top_b``.

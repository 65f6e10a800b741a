=====================================================
Run 024: Third Top ECO, Parasitics Ahead of the SDC
=====================================================

1 Changes
=========

Run 023's final top (``build/top_b``, ``7_eco2.odb``, 0 router markers) taken through a
third ECO stage, ``flow/top/7_eco3.tcl``, which ``8_final.tcl`` now reads. Its steps,
one session each, four threads, twelve for the route:

- ``extract``: parasitics of ``7_eco2.odb`` (``7_eco3.in.spef``).
- ``slack_capture_fast``, ``slack_shift_fast``: the hold slack through each hold buffer
  in capture and in shift at FF.
- ``func`` (SS and FF loaded): hold buffers on the paths that miss setup at SS are taken
  out where every mode keeps the 5 ps hold margin without them (section 3); then slew
  and capacitance (``repair_design`` at the 20% margin, and any driver still over its
  limit sized up within its family), setup by sizing, Vt and pin swaps alone, and hold.
- ``capture_slow``, ``shift_slow``, ``capture_fast``, ``shift_fast``: as in run 023.
- ``route`` (as run here): only the touched nets lose their wires and get global
  routes; every other net keeps both, with up to eight retries on pins without access
  (DRT-1231) before a whole route from the kept global routes (section 4).

Every session reads the SPEF before the mode's SDC and again after it, as
``8_report.tcl`` and sign-off do (section 2).

2 Cause of Run 023's Setup Miss
===============================

Scratch sessions on run 023's final database (``8_final.odb`` and ``8_final.spef``),
func mode:

.. code-block:: text

   corners  read order          setup WNS at SS  TNS      hold WNS at FF   core ports' reference
   SS       SDC, then SPEF      -58.6            -274.9   -                 828.4 ps
   SS       SPEF, SDC, SPEF     -37.7            -145.3   -                 807.5 ps
   FF       SPEF, SDC, SPEF     -                -        +1.4
   SS + FF  SPEF, SDC, SPEF     -34.6            -127.0   +1.4

The SDC measures the clock tree to place the port budgets (``at_mean_arrival``, from
sign-off's ``sdc.tcl``): read ahead of the SPEF, it measures the tree on estimated wires
and puts the core ports' reference register 21 ps late. Run 023's repair steps (and run
022's) read the SDC first, so the func step judged the six input endpoints met and its
hold repair at FF put buffers on them. With the SPEF first, the one-corner session
equals ``8_report.tcl`` and sign-off (-37.7 ps), and the two-corner session reads
within 3.1 ps of it. The two-corner session is kept for func, so that hold repair at FF
sees setup at SS.

The hold slack of the six inputs at FF in func, in the one-corner session: 37.9 to
43.0 ps into ``u_slice_7`` and 33.8 ps for ``l2_ready``; each HB2xp67 hold buffer on them
gives about 21 ps at FF and 48 to 54 ps at SS.

3 Repair Steps
==============

Hold buffers on the paths that miss setup at SS (``7_eco3.unbuffer.tsv``; slack in ps,
the test modes' the worst of capture and shift at FF):

.. code-block:: text

   endpoint                      buffer     needed  func hold  test hold  FF delay  SS delay
   u_slice_7 (core_valid[30])    hold16345   39.6     43.0       25.6      20.4      47.8   removed
   u_slice_7 (core_valid[28])    hold16305   27.6     42.1       24.7      20.7      48.5   kept
                                 hold12492   27.6     42.1       24.7      22.8      53.2   kept
   l2_ready skid gate            hold16260   26.9     34.3       16.9      20.7      48.4   kept
                                 hold14725   26.9     34.3       16.9      23.5      54.4   kept
   u_slice_7 (core_valid[31])    hold16271   26.1     38.4       20.9      20.5      48.0   kept
                                 hold16131   26.1     38.4       20.9      22.0      51.0   kept
                                 hold12528   26.1     38.4       20.9      13.4      25.7   removed
   u_slice_7 (core_valid[29])    hold16340   22.3     43.5       26.1      21.0      49.1   removed

The test modes bind: the same input ports are timed in shift and capture against the
phase clocks with a minimum input delay of 0, and there they keep 16.9 to 26.1 ps, so
only three buffers could go. The step's lines:

.. code-block:: text

   [INFO FLW-0249] func before repair: setup -34.6 ps, hold 1.4 ps
   [INFO FLW-0245] 6 endpoints below the setup margin; 3 hold buffers on their paths are taken out
   [INFO FLW-0250] func after the hold buffers on failing paths are taken out: setup -22.6 ps, hold 1.4 ps
   [INFO FLW-0247] func before repair_design: 5 pins over their slew limit
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 38 nets.
   [INFO FLW-0247] func after repair_design: 0 pins over their slew limit
   [INFO FLW-0251] 0 slew drivers sized up
   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0252] func after repair: setup 13.2 ps, hold 5.1 ps, 31 hold buffers added
   [INFO FLW-0252] capture_slow after repair: setup 28.8 ps, hold 16.7 ps, 0 hold buffers added
   [INFO FLW-0252] shift_slow after repair: setup 28.8 ps, hold 33.2 ps, 0 hold buffers added
   [INFO FLW-0252] capture_fast after repair: setup 554.1 ps, hold 5.1 ps, 0 hold buffers added
   [INFO FLW-0252] shift_fast after repair: setup 554.1 ps, hold 5.4 ps, 0 hold buffers added

Slew: ``repair_design`` took all five of run 023's pins (and 40 others inside its 20%
margin) below the limit by resizing and buffering, so no driver was left for the sizing
pass. Run 023's func step had repaired most of the same bus on its wires and left these
five at INVx2 over the limit after its route; why was not read there, and section 5
reads them after this route.

The 34 hold buffers are endpoints between +1.4 and +5 ps at FF, which run
023 left under the margin.

Three faults came before the steps ran through, one in a scratch trial and two in
tries of the stage:

- the resizer's buffer removal (``repair_timing -setup`` with its default moves) crashed
  (signal 11 in ``UnbufferMove``, from ``grt::GlobalRouter::getPinGridPositions``) in a
  session without global routes, so the step passes ``-skip_buffer_removal
  -skip_buffering -skip_gate_cloning``;
- listing a timing path's pins through the path objects crashed (signal 11 in
  ``sta::Path::vertex``), so the paths are read from ``report_checks``;
- ``with_output_to_variable`` runs its body outside the calling procedure, so the first
  report read an unset margin and listed no path; the command is now built with its
  values, and a setup miss with no path listed stops the step (FLW-0264).

4 Route Step
============

The first route step stopped at its own check (FLW-0256): the net
``u_drain.u_l2_skid.skid_load`` had a pin outside its new global routes. Its driver
``_32636_`` had been resized (AND4x1 to AND4x2) and kept the preferred access points
that the last detailed route gave its pins on the old master; the global router places a
pin by them, one routing cell off the new pin. The step now clears them on every changed
cell (29 pins), and a scratch run of the global route then covered every pin.

.. code-block:: text

   [INFO FLW-0253] 52 cells changed, 3 removed; 105 nets of theirs, 51 with a pin outside their global routes
   [INFO FLW-0254] 38613 nets keep their wires and global routes
   [INFO FLW-0255] wires of 67 touched nets destroyed
   [INFO FLW-0265] preferred access points of 29 pins of changed cells cleared
   [INFO GRT-0014] Routed nets: 106

The router's course (twelve threads, ``7_eco3.route.log``):

.. code-block:: text

   attempt 1  pin access 1.6 min
              iteration 0  1,223 violations   31 min
              iteration 1    603 violations   33 min
              iteration 2  [ERROR DRT-1231] Pin u_crossbar.u_dest_7.u_out_skid.skid_data\[44\]_reg/SE
                           does not have access point   (at its start)
   attempt 2  net10765 (that pin's scan-enable net) loses its wire
              iteration 0  1,828 violations   30 min
              iteration 1  1,198 violations   37 min
              iteration 2  [ERROR DRT-1231] Pin u_drain.u_merge_2.u_out_skid.skid_data\[57\]_reg/SE
                           does not have access point   (about 13 min in)
   attempt 3  net10747 loses its wire; stopped 15 min into iteration 0

Both stops are on the scan-enable pin of a flop whose cell and nets the steps had not
touched, and each came only in the third iteration, so a retry costs about an hour.
Keeping the wires saved little router time either: its first two iterations took 31
and 33 minutes, against 35 and 52 in run 023's whole route, with 1,223 and 603
violations against 10,917 and 1,366.
The run was stopped after 3 hours, with no routed database, so the repaired timing of
section 3 was not carried to a final database.

Why the router finds no access point on those pins in its third iteration, where the
first two routed around them, was not read. The route step now destroys every wire and
routes the whole design from the kept global routes, as run 023 did in 141 minutes
(the access points of changed cells are still cleared).

5 What Stands
=============

Run 023's final database stays the top of record: ``8_final.*`` in ``build/top_b`` are
its files (``8_final.tcl`` now reads ``7_eco3.odb``, which this run did not write). The
repair steps' databases (``7_eco3.<step>.odb``) are kept in ``build/top_b``.

Beside the route, on run 023's final database:

- ``signoff run signoff/sternway_rdu.toml --only equiv`` and ``--only rtl`` with the
  slices' ``scan_in`` pins held at 0 under ``[[inserted]]`` (commit 2f5a3b1):

  .. code-block:: text

     PASS  equiv  6 of 6 items passed, 50 s
           5542 of 5542 registers' next states, clocks and resets, 235 of 235 outputs,
           5400 of 5400 macro inputs proved equal to the synthesised netlist
           note: compared only with scan_en = 0, u_slice_*/scan_in* = 0
     PASS  rtl    7 of 7 items passed, 174 s
           note: not a full proof: 24 of 22297 compare points rest on 20000 random
           cycles (u_crossbar.u_dest_0.u_out_skid.main_data[67], [68], [69] and 21 more)

  The 24 points are run 023's undecided destination-skid home-field bits; sign-off now
  passes them on random simulation, not by proof.

- The two shift IR variants that run 023 had stopped,
  ``signoff run signoff/ir/sternway_rdu.<variant>.toml --only power,ir`` with its own
  ``--out`` (``scripts/ir_summary.py``):

  .. code-block:: text

     sternway_rdu  shift  SS  drop/VDD  pass  0.38524 % (at most 1.8), 2.43 mV at u_slice_4 (74.152, 176.383)
     sternway_rdu  shift  SS  drop/VSS  pass  0.36 % (at most 1.8), 2.27 mV at u_slice_3 (515, 51.64)
     sternway_rdu  shift  FF  drop/VDD  pass  0.31857 % (at most 1.8), 2.45 mV at u_slice_4 (74.152, 176.383)
     sternway_rdu  shift  FF  drop/VSS  pass  0.29727 % (at most 1.8), 2.29 mV at u_slice_3 (515, 51.64)

  Power: shift SS 100.47 mW, shift FF 125.38 mW. With run 023's func variants, all four
  of the top's variants pass on run 023's final database.

- ``signoff run signoff/sternway_rdu.toml --only clocks --out build/signoff/clocks-r023``,
  after run 023's port-skew pending row was taken out: ``PASS clocks 24 of 24 items
  passed, 3868 s``.

6 Next
======

* Run ``make top-eco3`` again with the whole route (about 12 minutes of steps and
  2.4 hours of route), then the final database, reports and a whole recorded sign-off
  run.
* Read why the router loses the access points of untouched scan-enable pins in its third
  iteration when wires are kept.
* The test modes bind the input paths' hold buffers (16.9 to 26.1 ps of hold slack at FF
  in shift and capture): with only three buffers out, setup repair by Vt and sizing gave
  +13.2 ps at SS in the step; flat timing read the same paths 30.6 ps worse than sign-off
  on run 023.

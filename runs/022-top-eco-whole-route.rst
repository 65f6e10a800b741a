===========================================================
Run 022: Top ECO With a Whole Route From Kept Global Routes
===========================================================

1 Changes
=========

Run 021's routed top (``build/top_b``, flow content of commit 11da198 up to the routed
database) taken through the ECO stage as commits 7529bc4, 4a844ba, e9aec4c and bb4a3f5
changed it:

- The route step destroys every wire, clock wires included, after the global routes of
  the touched nets, and routes every net from its global route. Every route that kept
  the untouched wires (runs 012, 018 and 021) stopped at DRT-1231 on a pin of a net that
  kept its wire; the router's first iteration covered the whole die in either case
  (run 021: 37 minutes), so keeping wires saved no time.
- The route step routes the whole design globally again (every wire destroyed first,
  timing loaded as in the global route stage), and stops before the detailed route if
  any pin lies outside its net's global routes: none on the routed database, 1,402 on
  the repaired one before the global route, none after it.
- Each repair step repairs wherever its worst slack is below its margin, not only at a
  miss, and hold is repaired to 10 ps (the settings' 5 ps and 5 ps for the whole route
  again, which ``signoff help closing`` reports moves slack by up to 7 ps).

Four threads for the repair steps, twelve for the route step.

2 Repair Steps
==============

.. code-block:: text

   [INFO FLW-0200] func before repair: setup 11.2 ps, hold -7.8 ps
   [INFO FLW-0212] routed top: 22 slew and capacitance misses
   [INFO RSZ-0039] Resized 50 instances.
   [INFO RSZ-0038] Inserted 44 buffers in 80 nets.
   [INFO RSZ-0046] Found 971 endpoints with hold violations.
   [INFO FLW-0201] func after repair: setup 11.2 ps, hold 10.0 ps, 968 hold buffers added
   [INFO FLW-0201] capture_slow after repair: setup 44.9 ps, hold 26.3 ps, 0 hold buffers added
   [INFO FLW-0201] shift_slow after repair: setup 44.9 ps, hold 33.0 ps, 0 hold buffers added
   [INFO FLW-0200] capture_fast before repair: setup 564.9 ps, hold 4.4 ps
   [INFO FLW-0201] capture_fast after repair: setup 564.9 ps, hold 10.0 ps, 4 hold buffers added
   [INFO FLW-0200] shift_fast before repair: setup 564.9 ps, hold 6.9 ps
   [INFO FLW-0201] shift_fast after repair: setup 564.9 ps, hold 10.0 ps, 36 hold buffers added
   [INFO FLW-0202] 1102 cells changed, 0 removed; 2121 nets of theirs, 1402 with a pin
                   outside their global routes and 0 at routing markers get new global routes
   [INFO FLW-0213] wires of 36550 nets destroyed; each is routed again from its global route

Hold buffers after the repair steps: 5,034, 7.81% of the top's cell area
(``scripts/hold_buffers.tcl`` on ``7_eco.shift_fast.odb``; 6.35% on the routed
database), under the 8% cap with 0.19 points to spare. A margin of 5 ps had added 184
in func (run 021).

Slew before the repair (run 021's trial final, read in a scratch session): the 22 pins
over 0.32 ns are INVx2 cells at the QN of the crossbar destination 0 and 4 output skid
registers (``u_crossbar.u_dest_0.u_out_skid.main_data[65]_reg`` and others), each
driving one slice input (``u_slice_0/xbr_flit[65]``, ``u_slice_4/xbr_flit[0]``) with
no buffer on the net; the registers sit at x = 233 to 264 um on the spine, and the
net's half perimeter to the slice's origin is 229 to 347 um. The cause is the placement
of those destinations' output skids away from column 0 (the top's logic has no column
regions, run 020) and a weak driver on the long net; the func step's slew repair buffers
them.

3 First Route Step: Incremental Global Route
============================================

The first route step (commit 4a844ba) joined the touched nets' pins again inside
``global_route -start_incremental`` and ``-end_incremental``, destroyed every wire, and
ran the detailed route (twelve threads):

.. code-block:: text

   [INFO FLW-0213] wires of 36550 nets destroyed; each is routed again from its global route
   [INFO DRT-0199]   Number of violations = 10013.    iteration 0
   [INFO DRT-0199]   Number of violations = 1353.     iteration 1
   [INFO DRT-0199]   Number of violations = 888.      iteration 2
   [INFO DRT-0199]   Number of violations = 39.       iteration 3
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:54:51, elapsed time = 02:06:40, peak = 18440.22 (MB)
   [ERROR FLW-0203] nets are left unrouted after the ECO

No DRT-1231 this time: with no wire kept, the router found every pin it routed. But
the step did not write its database before the error, so the two hours' route is lost.
Read again in a scratch session (the same step up to the detailed route): after the
incremental global route, 1,052 nets of two or more pins had no global route at all
(``net15118`` and on, the nets that the repair steps made), so the detailed router
passed over them. The incremental global router in a fresh session does not take up
nets made in earlier sessions. A whole global route in that session, with the wires
still there, routed only those 1,052 nets (``GRT-0014 Routed nets: 1052``): the global
router passes over a net that has a wire.

Commits e9aec4c and bb4a3f5 destroy every wire first, route the whole design globally,
and check that every pin lies inside its net's global routes before the detailed route;
the step also writes its database before FLW-0203 now. Tried on the repaired database
in a scratch folder:

.. code-block:: text

   [INFO FLW-0213] wires of 37619 nets destroyed; each is routed again from its global route
   [INFO GRT-0014] Routed nets: 38671
   Total          5341006        839822           15.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 547699 um
   (no pin outside its net's global routes)

4 Second Route Step: Whole Global Route
=======================================

The ECO stage ran again with commit bb4a3f5 (the repair steps gave the same figures as
in section 2). The route step destroyed every wire, routed the whole design globally
and then in detail, twelve threads:

.. code-block:: text

   [INFO FLW-0213] wires of 37619 nets destroyed; each is routed again from its global route
   Total          5341006        839822           15.72%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 38671
   [INFO DRT-0199]   Number of violations = 10744.    iteration 0, about 26 min
   [INFO DRT-0199]   Number of violations = 1402.     iteration 1
   [INFO DRT-0199]   Number of violations = 927.      iteration 2
   [INFO DRT-0199]   Number of violations = 59.       iteration 3
   [INFO DRT-0199]   Number of violations = 1.        iterations 4 and 5
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:13:00, elapsed time = 02:16:53, peak = 19711.60 (MB)
   [INFO FLW-0208] after the ECO: no routing markers
   elapsed_s 8536

No DRT-1231, and no net left unrouted: the ECO stage now ends with a routed database.

5 Final Database, Flow Timing
=============================

``make top-final top-reports top-gds TOP_BUILD=build/top_b`` (``8_final.tcl``
extracts the routed wires; ``8_report.tcl`` times each mode and corner in a session of
its own, as sign-off reads them). From ``8_final.<mode>_<corner>.metrics``:

.. code-block:: text

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)
   func     SS        -24.6      -62.1      +1.7      0.0
   func     FF       +250.8        0.0      -6.3     -7.3
   shift    SS         +6.4        0.0     +33.5      0.0
   shift    FF       +537.5        0.0      -5.2   -291.4
   capture  SS         +6.4        0.0      +1.7      0.0
   capture  FF       +537.5        0.0      -6.3     -6.3

Routing the whole design again moved the repaired slack far more than the 7 ps that the
margin allowed for: func setup went from +11.2 to -24.6 ps and hold at FF from +10.0 to
-6.3 ps. The paths, from ``8_final.<mode>_<corner>.timing.rpt``:

- func SS setup -24.6 ps: ``core_valid[14]`` (470 ps input budget) through two hold
  buffers (``hold16134``, ``hold12548``, HB2xp67, 125 ps together) into
  ``u_slice_3/core_valid[2]``. The func repair step put them on an input path with
  little setup to spare, and it timed each new buffer's net by its pins' load alone,
  since that net had no extracted wire yet.
- func FF hold -6.3 ps: the scan path from
  ``u_crossbar.u_source_1.u_midpoint_skid.main_data[74]_reg/QN`` to ``skid_data[50]_reg/SI``
  in the same skid, whose capture clock arrives 52 ps after its launch clock (the two
  clock gates of one skid, as in run 018's worst hold path).
- shift and capture FF hold -5.2 and -6.3 ps: test-clock input paths from
  ``core_data[4065]`` and ``core_data[3985]`` into ``u_slice_7``; shift misses on many
  endpoints (TNS -291.4 ps).
- Slew: 15 pins over 0.32 ns at SS (worst ``_25950_/Y`` 0.365 ns), INVx2 drivers of the
  same destination-skid-to-slice nets (section 2): the buffers that the func step added
  on the extracted wires did not keep those nets under the limit once they were routed
  again.

The rerouted clock wires change the insertion of every branch, so a repair on one set of
wires does not carry over to a whole route. The repair needs the route that follows it to
keep the clock wires (which runs 012, 018 and 021 could not finish, DRT-1231), or a second
repair round on the new wires with only a small incremental route after it.

This final database has not been judged by ``signoff``: a whole top run takes about 90
minutes and did not fit before this record was written.

6 Layout
========

.. image:: ../doc/images/sternway_rdu_run022.png
   :alt: run 022's final top after the ECO's whole route

Drawn by the flow's ``layout_image.py`` from ``8_final.def`` (``make top-image``) and
reduced as ``make doc-images`` reduces the README's picture.

7 Own Checks on the Final Database
==================================

.. code-block:: text

   make check-hold-buffers   top 7.81% of cell area (5,034 hold buffers), PASS under 8%
   make check-vt-share       top SLVT 0.01%, PASS
   make check-clock-skew     func SS core 111.1 ps (675.9 to 787.0 ps, latest
                             u_crossbar.u_dest_0.turn[1]_reg), FF 67.5 ps; shift phases
                             at most 83.3 ps (phase 0, SS): FAIL on the core at SS

``make check-flat-timing`` on the same views (the top's final netlist and SPEF with the
eight slices' netlists and SPEF; it ended after the record's first version was written):

.. code-block:: text

   mode     corner  setup_ps   hold_ps  worst setup and hold endpoints
   func     SS         -62.0       1.7  u_slice_3/u_input.port_count[32]_reg/D  u_crossbar.u_source_1.u_midpoint_skid.skid_data[50]_reg/SI
   func     FF         251.7      -7.9  u_drain.u_l2_skid.u_skid_gate.u_icg/ENA  u_slice_2/u_input.gen_port[2].u_skid.skid_data[118]_reg/D
   shift    SS        -273.6       1.7  u_slice_2/u_drain.reserved[2]_reg/D  u_crossbar.u_source_1.u_midpoint_skid.skid_data[50]_reg/SI
   shift    FF         457.2      -6.9  u_drain.u_merge_2.u_out_skid.main_data[119]_reg/D  u_slice_7/u_input.gen_port[2].u_skid.skid_data[24]_reg/D
   capture  SS        -273.6       1.7  u_slice_2/u_drain.reserved[2]_reg/D  u_crossbar.u_source_1.u_midpoint_skid.skid_data[50]_reg/SI
   capture  FF         457.2      -6.9  u_drain.u_merge_2.u_out_skid.main_data[119]_reg/D  u_slice_7/u_input.gen_port[2].u_skid.skid_data[24]_reg/D
   flat_timing: FAIL (every mode)

The func setup miss is an input budget counted from a register clock pin into slice 3
(the core skew, as in runs 018 and 021), and the shift and capture setup miss the reset
path through a slice's reset-forced outputs into column 2 (run 021: -221.5 ps), which the
slice's view does not carry. The scan shift simulation and sign-off's IR variants were
not run on this database.

8 Whole Sign-off Run
====================

``signoff run signoff/sternway_rdu.toml --record`` on this final database
(``build/top`` linked to ``build/top_b``; sign-off 1.6d, 99 minutes, beside run 023's
ECO steps and route). It wrote the top's 19 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS   lock, size, design, structure, bench, coverage, gatesim, placement, crossings,
          mutants, parasitics, corners, grid, power, lvs, macros, exceptions,
          constrained, sdc, ir, levels, goals
   OPEN   equiv        5 of 6   32 slice scan_in pins ('tool:' row, as in run 018)
   OPEN   rtl          4 of 6   the same 32 pins; 24 destination-skid registers undecided
   OPEN   electrical  16 of 19  slew/func, shift, capture at SS: 15 pins over; worst
                                _25950_/Y 0.3652 ns, _28813_/Y 0.3579 ns (at most 0.32)
   OPEN   slack       38 of 45  setup/func/SS -24.6 ps (core_valid[14] to u_slice_3/core_valid[2],
                                4 of 16,466 endpoints); hold -4.2 ps at TT and -6.3 ps at FF in
                                every mode (u_crossbar.u_source_1.u_midpoint_skid main_data[74]
                                to skid_data[50]/SI, 1 to 2 endpoints)
   OPEN   clocks      23 of 24  port_skew/func/SS/clk_core: u_drain.u_l2_skid.main_valid_reg/CLK
                                at 0.6822 ns against a mean of 0.7483 ns (66.1 ps, at most
                                58.8 ps), 3 of 169 port registers
   FAIL   drc          3 of 4   rule/M4.S.1, 2 markers at (299.80, 106.94) and (299.80, 106.93)
                                (272 of the die's 1,357 windows drawn)
   FAIL   routing      5 of 7   Lef58EolKeepOut/M4 and Metal_Spacing/M4: VSS and net10259 at
                                (299.796, 106.938) um
   N/A    record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sternway_rdu (not signed off): 22 passed; failed: routing, drc;
                open: equiv, rtl, slack, clocks, electrical

Slack, electrical and the port skew read the same misses as the flow's timing of
section 5 (the setup miss, the 15 slew pins) and as the skew check of section 7 (the
port register sits on column 3's early register tree, runs/023 section 3). Hold reads
-6.3 ps at FF in every mode at sign-off, where the flow read -5.2 ps in shift.

The drc and routing failures are one defect. In ``8_final.def``, net ``net10259`` has
two M4 patches (``RECT ( 20 -12 53 12 )`` and ``( 53 -12 87 12 )`` at
(299.709, 106.956) um), whose lower edge at y = 106.944 um ends at x = 299.796 um. The
marker's other edge, at y = 106.932 um, lies on VSS, which the routing check names with
``net10259``: the grid via ``VIA45_1_2_58_58`` at (299.847, 106.920) um is VSS's only
shape there in the DEF. The gap is 12 nm against a 24 nm minimum. The ECO's detailed route reported no
marker there; the routing check's own pass finds it. Run 018's final database passed
both checks.

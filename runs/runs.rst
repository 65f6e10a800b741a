=============================================
Sternway-RDU Runs
=============================================

Each run that decided something is listed below with the stage it reached. Slack is at
the slow corner (SS, 5% OCV, locked uncertainty) in functional mode, and hold at the
worse corner. Placed figures use ideal clocks. A run number names its record in this
folder.

RTL freeze: the RTL is frozen at commit 3a1fc5b, whose last change held ``scan_out`` low
outside the test modes after the top's placement (run 010) showed the chains' return wire
missing its functional budget. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. CI runs bench, coverage and mutants on both
levels from the freeze on. Three such changes followed. Commit d817b35 ties the lane mask
on the crossbar's receive side at the top, for the reason given by run 018's ``rtl``
check (run 020). Commit ece3ef6 performs an AXI write whose transfers complete on edge 2
of an AXI reset, which was accepted and lost (the bench's ``reset_start`` run fails on the
earlier RTL). Commit 4c2d806 sets the lane count of the top and of every slice from one
define, since the slices kept two lanes in a one-lane build (``tb/run_lanes.sh`` fails
on the earlier RTL); at two lanes the slice's netlist is unchanged (run 027).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - slice
     - ee53d4d
     - synthesis, LANES 2 and 1
     - .
     - .
     - .
     - .
     - .
     - 3,519 and 2,324
     - ``001-lanes.rst``
   * - 002
     - slice
     - ee53d4d
     - placement
     - +27.1
     - 0
     - .
     - .
     - .
     - 3,836 (scan)
     - ``002-slice-place.rst``
   * - 003
     - top
     - 6d7b41c
     - placement
     - -16.8
     - -27.5
     - +40.7
     - .
     - .
     - 4,031
     - ``003-top-place.rst``
   * - 004
     - slice
     - 5cd2943
     - global route
     - +6.3
     - 0
     - +7.8
     - 0
     - .
     - 4,321
     - ``004-slice-tree-route.rst``
   * - 005
     - top
     - 5cd2943
     - global route
     - -75.4
     - -128.5
     - -25.1
     - 0
     - .
     - 4,685
     - ``005-top-tree-route.rst``
   * - 006
     - top
     - 5cd2943
     - detailed route, stopped
     - .
     - .
     - .
     - 0
     - 11,466 after pass 0
     - 4,685
     - ``006-top-detailed-route.rst``
   * - 007
     - slice
     - 56549ae
     - sign-off, whole
     - +10.8
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 4,321
     - ``007-slice-signoff.rst``
   * - 008
     - slice
     - 9bbc94c
     - grid rebuilt on copies of the routed slice, ``power,ir`` only
     - .
     - .
     - .
     - .
     - .
     - .
     - ``008-slice-grid.rst``
   * - 009
     - slice
     - 627af95
     - sign-off, whole, recorded
     - +39.1
     - 0
     - +6.1
     - 0
     - 0 (router)
     - 4,344
     - ``009-slice-signoff.rst``
   * - 010
     - top
     - afab4fe
     - detailed route (trial, not saved)
     - -28.2 (global route)
     - -55.1
     - +0.3
     - 0
     - 0 (router)
     - 4,630
     - ``010-top-trial.rst``
   * - 011
     - top
     - 3a31aa5
     - detailed route, ECO stopped
     - +14.6 (routed)
     - 0
     - -13.2
     - 0
     - 22 (router)
     - 4,677 (global route)
     - ``011-top-route.rst``
   * - 012
     - top
     - 34ccc33
     - final database and GDS (ECO repair off), sign-off in parts
     - +9.8 (final)
     - 0
     - -18.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,662 (global route)
     - ``012-top-final.rst``
   * - 013
     - top
     - b1148e6 (tree stage without its clock wire buffering)
     - global route, stopped
     - +13.6 (global route)
     - 0
     - -16.0 (global route, FF)
     - not read
     - .
     - 4,677 (global route)
     - ``013-top-tree.rst``
   * - 014
     - top
     - abaf68d
     - final database and GDS (ECO routed), sign-off in parts
     - +33.3 (final)
     - 0
     - -11.3 (sign-off, shift and capture FF)
     - 0
     - 0 (router, after the ECO)
     - 4,570 (final)
     - ``014-top-tree-final.rst``
   * - 015
     - slice
     - 4282e19
     - final database, GDS and views; IR variants and a whole sign-off run (FAIL on clocks)
     - +48.7 (final)
     - 0
     - +4.9 (final, FF)
     - 0
     - 0 (router)
     - 4,352 (final)
     - ``015-slice-straps.rst``
   * - 016
     - top
     - 0be8857
     - global route; stopped in detailed route
     - +10.0 (global route)
     - 0
     - +5.0 (global route, FF)
     - 0
     - .
     - 4,671 (global route)
     - ``016-top-test-hold.rst``
   * - 017
     - slice
     - 962cd43
     - final database, GDS and views; whole sign-off run SIGNOFF PASS; IR variants (func FF over)
     - +38.2 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,347 (final)
     - ``017-slice-straps-bounded.rst``
   * - 018
     - top
     - 48089f3, ECO 8229c16
     - final database and GDS (ECO routed); whole sign-off run SIGNOFF FAIL (record), six checks open; IR variants
     - +6.9 (final)
     - 0
     - -21.0 (sign-off, SS, every mode)
     - 0
     - 0 (router, after the ECO)
     - 4,594 (final)
     - ``018-top-on-slice-017.rst``
   * - 019
     - slice
     - 5f700b6
     - detailed route, stopped in its fourth iteration (21 markers)
     - +8.8 (global route)
     - 0
     - +9.0 (global route, FF)
     - 0
     - .
     - 4,346 (global route)
     - ``019-slice-span-reach.rst``
   * - 020
     - top
     - e9ae256
     - column-segment trials through global route (tree spread 66 to 73 ps; global route overflowing, stopped)
     - +10.8 (tree)
     - 0
     - +4.9 (tree, FF)
     - not cleared
     - .
     - 4,809 (tree)
     - ``020-top-column-segments.rst``
   * - 020
     - top
     - 7d0b488
     - global route without segments (tree spread 100.4 ps SS); stepped ECO tried on run 018's routed top
     - +10.8 (global route)
     - 0
     - +4.5 (global route, FF)
     - 0
     - .
     - 4,619 (global route)
     - ``020-top-column-segments.rst``
   * - 021
     - top
     - 11da198
     - detailed route of run 020's top (0 markers); trial final before the ECO, judged by sign-off's timing and logic checks; stepped ECO's route stopped at DRT-1231 in its third iteration, twice (the second time with the retry of cd2f783)
     - +11.2 (routed, flow); setup met at sign-off
     - 0
     - -8.5 (sign-off, FF, before the ECO)
     - 0
     - 0 (detailed route)
     - .
     - ``021-top-routed-stepped-eco.rst``
   * - 022
     - top
     - bb4a3f5
     - ECO of run 021's routed top: repair steps to a 10 ps hold margin in every mode (1,008 hold buffers, 7.81% of cell area), then every wire destroyed and a whole route (0 markers, 142 min); the first route step lost 1,052 nets' global routes (FLW-0203 after 2 h); whole sign-off run recorded: SIGNOFF FAIL (routing and drc fail on one M4 spacing defect; slack, electrical, clocks, equiv, rtl open)
     - -24.6 (final, flow; +11.2 before the route step)
     - -62.1
     - -6.3 (final, flow, FF; +10.0 before the route step)
     - 0 (ECO global route)
     - 0 (ECO route); sign-off routing and drc fail on one M4 spacing defect
     - .
     - ``022-top-eco-whole-route.rst``
   * - 023
     - top
     - b93825b
     - second ECO on run 022's wires: clock step at column 3's register tree (core skew 111.1 to 81.7 ps at SS), 199 hold buffers taken out and 173 added (7.76%), route from the kept global routes (0 markers, 141 min); whole recorded sign-off run: SIGNOFF FAIL (24 pass; clocks only on a pending row to remove; slack, electrical, equiv, rtl open), hold met in every mode, func setup misses on 6 input endpoints
     - -37.7 (sign-off, func SS, 6 input endpoints)
     - -145.3
     - +1.4 (flow, FF; sign-off hold met everywhere)
     - 0 (ECO global route)
     - 0 (ECO route; sign-off routing passes)
     - .
     - ``023-top-second-eco.rst``
   * - 024
     - top
     - f0b7e96
     - third ECO on run 023's wires with the SPEF read ahead of the SDC (run 023's steps had put the core ports' reference 21 ps late): 3 hold buffers on setup-failing input paths out, 5 slew pins repaired, setup by Vt and sizing, 31 hold buffers; route keeping the untouched nets' wires stopped twice at DRT-1231 on untouched scan-enable pins in its third iteration, then stopped for time (no routed database); equiv and rtl pass with the slices' scan_in pins held under [[inserted]]
     - +13.2 (ECO func step, SS and FF loaded; not routed)
     - 0.0
     - +5.1 (ECO func step)
     - 0 (ECO global route of the touched nets)
     - . (route stopped)
     - .
     - ``024-top-third-eco.rst``
   * - 025
     - top
     - 95d8b5a
     - third ECO of run 024 routed (whole design from the kept global routes, 0 markers, 148.5 min), then a threshold-voltage ECO stage that changes no wire (one slew pin: INVx2 to LVT, 343.7 to 280.4 ps; two scan flops to RVT for hold); whole recorded sign-off run: SIGNOFF PASS (29 checks; all four IR variants pass); flat timing (own check) still fails
     - +12.2 (func SS, flow and sign-off)
     - 0.0
     - +4.3 (func FF, flow)
     - 0 (ECO global route)
     - 0 (ECO route); sign-off routing and drc pass
     - .
     - ``025-top-third-eco-routed.rst``
   * - 026
     - top
     - cafc149
     - no flow stage: flat timing on run 025 under the test-mode reset bound of one test period (shift and capture SS setup +136.5 ps, was -274.6 ps); the remaining flat misses traced to the slice view's input checks, which carry no derate (the flow's timer with a 31 ps setup and 10.5 ps hold allowance on the slices' clock pins reads the same -18.8 and -6.2 ps); repairing the hold part with buffers would pass the 8% cap (1,115 core inputs under the margin); hand-off views and reports from run 025
     - -18.9 (flat, func SS); +12.2 (flow)
     - .
     - -6.2 (flat, func FF); +4.3 (flow)
     - .
     - .
     - .
     - ``026-top-flat-causes-handoff.rst``
   * - 027
     - slice
     - 4c2d806
     - RTL to GDS from an empty build/ (the release build's stages; two-lane netlist unchanged by the lane-count define); scan_enable mode added; whole recorded sign-off run: SIGNOFF PASS (29 checks) after the record renewal; four windowed IR variants pass
     - +38.5 (sign-off)
     - 0.0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 4,348
     - ``027-axi-reset-lanes-scan-enable.rst``
   * - 027
     - top
     - e15c89f
     - RTL to GDS from synthesis with the AXI reset write and lane-count fixes; first one-round ECO with its whole route; threshold-voltage stage; whole sign-off run fails slack at two endpoints; four windowed IR variants pass
     - -3.9 (func SS, sign-off)
     - -3.9
     - -16.1 (FF, sign-off, one SI endpoint)
     - 0 (global route)
     - 0 (route and ECO route)
     - 4,626
     - ``027-axi-reset-lanes-scan-enable.rst``
   * - 028
     - top
     - 6b629c0
     - threshold-voltage stage again with the kept-swap mend, then the new last-violation ECO stage (two clock driver copies for the TT clock pin slew, one hold buffer out, 40 in) on run 027's routed top; a route keeping every untouched wire stopped at DRT-1231 twice, so the stage keeps the untouched clock wires and routes every signal net again (0 markers, 3,706 s); whole sign-off run fails slack at new endpoints
     - -19.3 (func SS, sign-off)
     - -19.3
     - -13.1 (FF, sign-off, 4 endpoints)
     - 0 (global route)
     - 0 (ECO route)
     - 4,630
     - ``028-top-last-violation-eco.rst``
   * - 029
     - top
     - 6d7699a
     - second round of the last-violation ECO on run 028's routed top (one hold buffer out and 31 in, three of them in front of hold endpoints that repair_timing left; one RVT to LVT swap), the changed nets timed on estimates; route of every signal net again (0 markers, 4,071 s); whole sign-off run: slack passes
     - +5.3 (func SS, sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 (global route)
     - 0 (ECO route)
     - 4,632
     - ``029-top-second-fix-round.rst``
   * - 030
     - top
     - 7faaa63
     - flat-timing gap read pin by pin on run 029's final top; the last-violation ECO times the slice clock pins with 28 ps more setup and 4 ps more hold uncertainty; first trial of round 1 on run 028's threshold-voltage database stopped in ``setup_vt`` (EST-0104) after the capture-mode hold repair took func setup from -32.0 to -61.9 ps in the session
     - -61.9 (func SS, in the session, allowance included)
     - .
     - .
     - .
     - .
     - .
     - ``030-top-slice-pin-allowance.rst``
   * - 031
     - both
     - 63e0579
     - ``make -j2 signoff`` on an empty ``build/`` on a new build machine: slice from RTL to GDS and views, whole sign-off run SIGNOFF PASS; top through the timing ECO's repair steps with run 027's figures (first detailed route 7,166 s, 0 markers); stopped in the timing ECO's route, before the last-violation ECO
     - +21.7 (top, ECO steps, func SS); +38.5 (slice, sign-off)
     - 0
     - +5.0 (top, ECO steps, FF); +6.9 (slice, sign-off)
     - 0 (global route)
     - 0 (route)
     - .
     - ``031-clean-build.rst``
   * - 032
     - both
     - ad72424, 9134f4c
     - ``make -j2 signoff`` on an empty ``build/``: slice SIGNOFF PASS again; top through round 1 of the last-violation ECO (0 markers) with runs 027/031's figures before it; round 2 stopped (name clash, mended in 9134f4c) and then ran by hand on a copy of ``build/`` (0 markers); flat timing read on both rounds outside make
     - -29.8 (top round 1, flat, func SS); +38.5 (slice, sign-off)
     - .
     - -15.1 (top round 1, flat, FF)
     - 0 (global route)
     - 0 (both rounds' routes)
     - .
     - ``032-clean-build-round-one.rst``
   * - 033
     - both
     - 5a81ca2
     - ``make -j2 signoff`` from a clean checkout on an empty ``build/``, with the slice views' input checks derated: slice SIGNOFF PASS; top through ``7_vt`` and round 1's repair steps when recorded; view and flat timing agree; flat timing outside make: setup meets on the routed top before the ECOs and misses after the timing ECO; hold fails; hold buffers over the 8% limit at global route
     - -64.1 (top, ``7_vt``, flat, func SS); +12.2 (top, routed, flat); +38.5 (slice, sign-off)
     - .
     - -11.7 (top, ``7_vt``, flat, FF); -18.0 (top, routed, flat, FF)
     - 0 (global route)
     - 0 (route)
     - 4,767.6 (top, global route; hold buffers 9.59%)
     - ``033-derated-slice-views.rst``

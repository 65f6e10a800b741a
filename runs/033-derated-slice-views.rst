===========================================================
Run 033: Derated Slice Views, from a Clean Checkout
===========================================================

``make -j2 signoff`` from a clean checkout of commit 5a81ca2 on an empty ``build/``,
started at 22:00 on the build machine of run 032 (15 cores). The commit gives the input
setup and hold arcs of the slice's timing views the top's derate and takes the
last-violation ECO's slice pin allowance out. The run is to build both levels, sign both
off and read the project's own checks on one make-built layout. This record gives what
had finished when it was written: the slice, and the top through the threshold-voltage
stage and the repair steps of round 1 of the last-violation ECO. The rest of the run had
not finished.

1 The Slice Views' Check Arcs
=============================

``write_timing_model`` sets the derate aside while it writes a view (its Sdc swap of the
derating factors), so every arc of the slice view came without the derate. The top
derates the view's delay arcs as its own cells, but no analysis derates check arcs, so a
path into a slice was timed at the top without the 5% derate on the slice's own input
path and tree. Runs 026 and 030 read the gap: 25.1 to 33.3 ps of setup at SS at the
failing pins. With it the top's hold repair spent setup that flat timing did not have.

``flow/slice/views.tcl`` now finds, after the view is written, each input pin's margins
as ``write_timing_model`` defines them: the setup arc is the largest (data arrival - clock
latency + setup) over the endpoints that the pin reaches, the hold arc the largest
(clock latency - data arrival + hold), each for a rising and a falling input. With the
input 0 ps after the clock edge these are the period less the worst setup slack and the
negated worst hold slack. They are found with the derate that ``views.sdc`` sets (the
top's: 0.95 early, 1.05 late), and again without it, where they must equal the written
arcs within 0.01 ps (FLW-0354); the derated values then replace the written ones.

Read on run 032's slice (``7_final.odb``, SS, a scratch session):

.. code-block:: text

   FLW-0356 SS: 668 setup arcs derated, margin +13.6 to +103.0 ps (without derate,
            found within 0.000 ps of the written arcs)
   FLW-0356 SS: 668 hold arcs derated, margin +13.9 to +22.8 ps (...)

The same session with one written arc raised by 1.0 ps before the comparison stops:

.. code-block:: text

   [ERROR FLW-0354] core_valid[3] setup rise: margin without derate 209.50533 ps,
                    written 210.50534 ps

On run 032's round-2 top (netlist and SPEF of section 5 of run 032's record), the top's
timer with the func SDC reads the worst setup at ``u_slice_7/core_valid[3]``:

.. code-block:: text

   view of run 032 (no derate in the check arcs)    +2.5 ps
   derated view of this commit                     -29.4 ps
   flat timing, same layout                        -29.8 ps at u_slice_7/u_input.port_count[43]_reg/D

In this run the three corners of the views read:

.. code-block:: text

   SS  setup +13.6 to +103.0 ps, hold +13.9 to +22.8 ps
   TT  setup +10.0 to  +73.8 ps, hold +10.4 to +16.0 ps
   FF  setup  +7.8 to  +57.8 ps, hold  +8.3 to +12.2 ps
   (all: without derate, found within 0.000 ps of the written arcs)

The slice pin allowance of run 030 (28 ps setup and 4 ps hold uncertainty at the slice
clock pins in the last-violation ECO) stood in for this gap and would count it twice, so
it is taken out; its text lies in ``flow/retired/7_fix_slice_allowance.tcl``.

2 Slice
=======

The slice's RTL, netlist and layout are those of runs 031 and 032; only its views
changed. Stage times, with CI running beside the first 30 minutes:

.. code-block:: text

   1_synth 56 s, 2_floorplan 14 s, 3_pdn 30 s, 4_place 192 s, 5_cts 278 s,
   6_groute 114 s, 6_route 1,670 s (0 markers), 7_final 20 s

.. code-block:: text

   SIGNOFF PASS rdu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                           levels, faults
   record    22 of 22 items passed (setup_slack_ns 0.038503, hold_slack_ns 0.006914)

The ``lock`` item was not applicable here: the command compares the lock with a folder
beside the checkout, and the clean checkout of this run lies where there is none. Run 032,
in the project's usual checkout, passed it.

3 Top
=====

.. code-block:: text

   stage          setup SS   hold FF    figures                              run 032
   4_place        +26.6 ps   .          25,771 cells, 201 s (ideal clocks)   +56.4 ps
   6_cts          +2.9 ps    -19.6 ps   31,889 cells, hold buffers 7.09%     +7.5, +4.6 ps,
                                        of cell area, 485 s                  4.91%
   6_test_hold    .          .          shift hold at FF -33.2 ps before,    322 buffers
                                        +9.9 ps after; 1,647 hold buffers
   7_groute       +3.7 ps    -11.5 ps   33,722 cells; hold buffers 457.3 of  +11.3, +5.0 ps,
                                        4,767.6 um2, 9.59%; 226 s            5.55%
   7_route        .          .          0 markers, 4,657 s on twelve threads 2,885 s
   7_eco steps    func before repair: setup -1.5 ps, hold -17.7 ps; after: setup
                  +11.6 ps, hold -11.7 ps, 464 hold buffers; capture at FF hold -19.8 ps
                  before, +5.0 ps after, 16 hold buffers; other modes none
   7_eco route    572 cells changed; wires of 39,734 nets   3,328 s
                  destroyed; 0 markers, 3,619 s on twelve threads
   7_vt           setup_func: 15 endpoints under the 5.0 ps margin, worst
                  u_slice_7/core_valid[3] -82.9 ps; 6 swaps: setup -67.6 ps; hold_func
                  38 swaps: hold -10.0 ps at FF; hold_capture 2 swaps: -7.1 ps at FF
   7_fix steps    func: setup -66.7 ps, hold -10.8 ps before; 2 clock drivers, 2 hold
                  buffers taken out: setup -34.8 ps, hold -10.8 ps; 14 slice pins under
                  the hold margin left, since a hold buffer would take their setup
                  (FLW-0337, worst u_slice_4/core_valid[2], hold -10.8 ps, setup slack
                  58.7 ps); test modes: no hold buffers; setup_vt: 9 swaps, setup
                  -33.3 ps, hold -9.4 ps

Flat timing (``scripts/flat_timing.py top``, the check that ``make check-flat-timing``
runs) on ``7_route.odb``, the routed top before the ECO stages, with a netlist and SPEF
written as ``flow/top/8_final.tcl`` writes them (a scratch session, not a make stage):

.. code-block:: text

   mode         corner  setup_ps  hold_ps  worst setup and hold endpoints
   func         SS        +12.2     -5.1   u_drain.u_l2_skid.u_skid_gate.u_icg/ENA
                                           u_drain.u_merge_0.u_out_skid.main_data[92]_reg/SI
   func         FF       +238.1    -11.7   u_slice_4/u_input.port_count[22]_reg/D
   shift, capture, scan_enable
                SS       +139.2    +14.3
                FF       +680.4    -18.0   u_slice_7/u_input.port_count[34]_reg/D
   flat_timing: FAIL (hold: func SS and FF, test modes FF)

Setup into the slices now meets flat: the worst setup endpoint is a clock gate enable in
the top's own logic, and the core port paths that read -29.8 ps on run 032's layouts no
longer lead. The layout is not a final one; the timing ECO and the two rounds of the
last-violation ECO repair hold after it.

Flat timing on ``7_vt.odb``, after the timing ECO (same scratch method):

.. code-block:: text

   mode         corner  setup_ps  hold_ps  worst setup and hold endpoints
   func         SS        -64.1     +7.0   u_slice_7/u_input.port_count[43]_reg/D
   func         FF       +222.9    -11.7   u_slice_4/u_input.port_count[22]_reg/D
   shift, capture, scan_enable
                SS       +144.9    +11.3
                FF       +657.2     -7.1   u_crossbar.u_source_1.u_input_skid.main_data[26]_reg/SI
   flat_timing: FAIL

The flow's timer with the derated views read -67.6 ps on the same layout
(``u_slice_7/core_valid[3]``), so the view and flat timing now agree within a few
picoseconds; the miss is the layout's. Read on the two worst paths:

.. code-block:: text

   setup, SS   core_valid[31] -> u_slice_7/u_input.port_count[43]_reg/D   -64.1 ps
               launch reference (port budget) 772.4 ps, capture clock 646.3 ps;
               three cells in front of the slice pin that the ECO stages put there,
               hold17691 (HB2xp67 L), hold15331 (BUFx2), hold17692 (HB2xp67 R):
               133.9 ps at SS
   hold, FF    the same port into u_slice_7/u_input.port_count[34]_reg/D   +36.5 ps
               (the three cells: 50.9 ps at FF)
   hold, FF    core_valid[18] -> u_slice_4/u_input.port_count[22]_reg/D    -11.7 ps
               launch reference 402.1 ps, capture clock 470.4 ps; no hold cell

On ``core_valid[31]`` into slice 7, func hold at FF has 36.5 ps to spare while setup at
SS misses by 64.1 ps, so in func the three cells cost setup that no func hold needs. Which
session placed them, and whether a test-mode hold at FF needs them, was not read. The
slice 7 input registers are clocked 126.1 ps before the port budgets' reference at SS,
and slice 4's 68.3 ps after it at FF, which narrows the core ports' window into the
slices from both sides.

With the derated views the top sees each slice input's hold 8.3 to 12.2 ps harder at FF,
and its hold repair after clock tree synthesis added 1,647 buffers in the test modes
against run 032's 322. The hold buffers passed the 8% limit on cell area at global route
(9.59%), before the ECO stages add theirs. Setup room into the slices and the hold
buffer limit have not been met together on this layout.

4 Not Run
=========

When this record was written, the route step of round 1 of the last-violation ECO was
running. Round 2, ``8_final``, the top's sign-off run, its IR variants, the own checks
(flat timing aside, read as above outside make), ``make reports`` and ``make handoff`` had
not run on this top. The hold buffer share was read at global route only (9.59%); the
ECO stages added 464 + 16 hold buffers in the timing ECO (6,753 hold buffers in all
before round 1's repairs, by its slack steps).

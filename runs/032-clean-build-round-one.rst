===================================================================
Run 032: Both Levels from an Empty Build, through the ECO's Round 1
===================================================================

``make -j2 signoff`` on an empty ``build/`` on a new build machine, started at commit
74951d6, with the last-violation ECO's net lookup of commit ad72424 in place before the
top reached that stage (the stages before it do not read the files that the commit
changed). The run was to build both levels, sign both off and read the project's own
checks. It built both levels through round 1 of the last-violation ECO (``7_fix``), and
stopped in round 2's ``func`` step (section 4). Commit 9134f4c mends that stop; ``make``
then began round 1 again, since its stamp holds ``flow/top/7_fix.tcl``, and was stopped
by hand four minutes in, so that round 2 could run on the cores by hand (section 5),
on a copy of ``build/``, with the ECO script of 9134f4c. No top layout of this run is
make-built past round 1, and no top sign-off run was made.

1 The ECO Route's Net Lookup
============================

From commit 74951d6, ``make -j2 signoff`` stopped in the last-violation ECO's route step
(``7_fix_route``) with FLW-0335 on ``clknet_2_2_0_clk_column[2]_regs``. Each ECO step
writes the database's nets and pins to a file, and ``flow/top/spef_current.py`` lists the
nets whose pins differ from the extracted parasitics. The list gave the names with their
escapes taken off, so a net with a bracket in its name was not found in the database. The
clock step of round 1 gives two leaf nets of the column clock trees a second driver
(``clknet_2_2_0_clk_column\[2\]_regs``, ``clknet_3_3_0_clk_column\[3\]_regs``), which
changes the pins of those nets and their parents, so every clean build stopped there.

Since ad72424 the list names each net as the database gives it, escapes included, and the
route step looks it up as given. Read on this run:

.. code-block:: text

   7_fix.route.estimated.tsv   1,198 nets, 4 with escaped brackets, among them
                               clknet_2_2_0_clk_column\[2\]_regs  changed
   7_fix_route.log             FLW-0333 spef_current: 37709 nets; 600 with changed pins
                                        and 598 new nets are left to the estimate
                               FLW-0319 598 cells new, resized or moved, 0 removed,
                                        9 flavor swaps in place; 1205 nets to route

An OpenROAD session on the slice's ``5_cts.odb`` of this run found each of its 3,147 nets
with a bracket in its name by the name that the database gives (a clock net reads
``clknet_0_u_tree.gen_gate\[4\].u_gate.gclk``), and none of the clock nets by the name
without escapes. ``tests/cases/spef_current_fault.py`` (in CI) has a case ``escaped``
for such names; it fails with the listing of 74951d6 and passes with that of ad72424.

2 Slice
=======

Stage times on this build machine (four threads a session, twelve for the detailed route):

.. code-block:: text

   1_synth 32 s, 2_floorplan 7 s, 3_pdn 16 s, 4_place 78 s, 5_cts 143 s, 6_groute 78 s,
   6_route 1,092 s (0 markers), 7_final 16 s

The whole ``signoff`` run (``signoff run signoff/rdu_slice.toml``) repeats run 031's:

.. code-block:: text

   SIGNOFF PASS rdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record    22 of 22 items passed (setup_slack_ns 0.038503, hold_slack_ns 0.006914)

3 Top
=====

.. code-block:: text

   stage          setup SS   hold FF    figures
   4_place        +56.4 ps   .          25,759 cells, 242 s (ideal clocks)
   6_cts          +7.5 ps    +4.6 ps    30,463 cells, 4.91% hold buffer area, 472 s
   6_test_hold    .          .          322 hold buffers
   7_groute       +11.3 ps   +5.0 ps    30,957 cells, 179 s
   7_route        .          .          0 router markers, 2,885 s on twelve threads
   7_eco steps    +21.7 ps   +5.0 ps    514 hold buffers (func), 206 (capture FF)
   7_eco route    .          .          823 cells changed, 36,952 nets rerouted, 0 markers,
                                        3,328 s
   7_vt           -3.9 ps    -8.1 ps    33 swaps; func slack as the stage's last sessions
                                        time it (SS after the setup swaps, FF after the
                                        hold swaps)

Up to the threshold-voltage stage the figures repeat runs 027 and 031, as a fixed thread
count should give.

Round 1 of the last-violation ECO (``7_fix``), with the slice pin allowance of run 030
(28 ps setup and 4 ps hold uncertainty at the slice clock pins, so its setup figures read
28 ps below those without it):

.. code-block:: text

   clock_slew     12 of 5,608 clock sink pins over 54.0 ps at TT (worst 66.2 ps);
                  2 leaf nets given a second driver
   func           setup -32.0 ps, hold -8.1 ps before; 336 hold buffers; after:
                  setup -32.0 ps, hold 3.1 ps (u_slice_6/core_valid[2] left, setup
                  slack 40.1 ps)
   capture_fast   hold 0.7 ps before; 254 hold buffers, kept off the input paths of
                  36 slice pins (104 nets); after: hold 3.2 ps
   other modes    no hold buffers (capture, shift and scan_enable slow; shift and
                  scan_enable fast)
   setup_vt       9 endpoints below the setup margin; 9 swaps and 6 hold buffers:
                  setup -31.9 ps before, -24.4 ps after, hold 3.1 ps
   route          1,205 nets to route (section 1), wires of 36,601 signal and touched
                  clock nets destroyed; 10,007 violations after iteration 0, then 0
                  markers: FLW-0323 after the ECO: no routing markers; 3,488 s on
                  twelve threads

Flat timing (``scripts/flat_timing.py top``, the check that ``make check-flat-timing``
runs) on round 1's database, with a netlist and SPEF written from ``7_fix.odb`` as
``flow/top/8_final.tcl`` writes them from ``7_fix2.odb`` (a scratch session, not a make
stage):

.. code-block:: text

   mode         corner  setup_ps  hold_ps  worst setup and hold endpoints
   func         SS        -29.8     17.8   u_slice_7/u_input.port_count[43]_reg/D
   func         FF        247.4    -15.1   u_crossbar.u_dest_7.u_out_skid.skid_valid_reg/SI
   shift, capture, scan_enable
                SS        142.3     17.8
                FF        613.0    -15.1   u_crossbar.u_dest_7.u_out_skid.skid_valid_reg/SI
   flat_timing: FAIL (func SS setup; hold at FF in every mode)

This is round 1's layout, not a final one: round 2 repairs the hold miss (section 5).

4 Round 2's Stop
================

Round 2 (``7_fix2``) read its parasitics from round 1's wires. Its clock step found 8 of
5,608 clock sink pins over 54.0 ps at TT (worst 59.0 ps), all on
``clknet_2_0_0_clk_column\[2\]_regs``, and its ``func`` step, after
``func before repair: setup -26.8 ps, hold -15.1 ps``, stopped with
``invalid command name "NULL"``: the driver copy was to be named
``clock_slew_driver_1``, which round 1 had made, so the database made neither the cell nor
its net. The hold buffers that the step puts in front of an endpoint (``hold9NNNNN``)
would have met round 1's ``hold900001`` in the same way, and the rename that follows
``insert_buffer`` fails without an error. Since 9134f4c both take the first number that
the database does not hold; a copy or a rename that still fails stops the stage (FLW-0349,
FLW-0350). Neither error has been seen to fire.

5 Round 2 by Hand
=================

On a copy of ``build/top`` as round 2 had left it (its extraction, clock step and first
slack steps done), the steps of ``7_fix2`` from ``func`` on were run in make's order with
make's settings (four threads a session, twelve for the route), with ``flow/top/7_fix.tcl``
of 9134f4c:

.. code-block:: text

   func           clock_slew_driver_3 made; 126 hold buffers, hold900002 to hold900005
                  in front of endpoints; setup -26.8 ps (with the allowance),
                  hold -15.1 ps before, 1.9 ps after
   capture_slow   setup 92.2 ps, hold 17.8 ps; no hold buffers (likewise shift_slow,
                  hold 28.8 ps, and scan_enable_slow, hold 17.8 ps)
   capture_fast   hold 3.5 ps before; 4 hold buffers; 3.7 ps after (u_slice_7/core_valid[2]
                  left, its input path kept free of hold buffers)
   shift_fast     hold 6.9 ps; scan_enable_fast hold 3.7 ps; no hold buffers
   setup_vt       6 endpoints below the setup margin; 2 swaps: setup -25.8 ps (with the
                  allowance), hold 2.6 ps
   route          131 cells new, resized or moved, 2 flavor swaps; 279 nets to route,
                  wires of 37,206 signal and touched clock nets destroyed; 9,851
                  violations after iteration 0, then 0 markers: FLW-0323 after the ECO:
                  no routing markers; about 3,940 s on twelve threads

Round 2 made ``7_fix2.odb`` in the copy. It is not a make-built database: make's
round 1 of 9134f4c was not run to its end, though its sessions make no name that
clashes, and the copy's round 1 came from ad72424's script.

Flat timing (``scripts/flat_timing.py top``) on the copy's ``7_fix2.odb``, with a
netlist and SPEF written as ``flow/top/8_final.tcl`` writes them (scratch, not make):

.. code-block:: text

   mode         corner  setup_ps  hold_ps  worst setup and hold endpoints
   func         SS        -29.8     18.6   u_slice_7/u_input.port_count[43]_reg/D
   func         FF        244.5     -2.3   u_slice_1/u_input.gen_port[0].u_skid.main_data[82]_reg/D
   shift, capture, scan_enable
                SS        134.0     18.6
                FF        613.4      2.3   u_slice_7/u_input.gen_port[3].u_skid.main_data[46]_reg/D
   flat_timing: FAIL (func SS setup -29.8 ps; func FF hold -2.3 ps)

Against the figures listed before the two RTL repairs: setup -29.8 ps is past -18.9 ps (a
miss); func hold -2.3 ps is within -6.2 ps; test-mode hold +2.3 ps meets.

6 Not Run
=========

No top database of ``8_final`` exists from this run. The top's sign-off run, its IR
variants, the own checks (flat timing aside, read as above outside make), ``make reports``
and ``make handoff`` did not run on the top. The slice's IR variants and own checks were
not run again. By this run's stage times a clean ``make signoff`` on this build machine
takes about 8 hours: 27 minutes for the slice, 2 h 22 min for the top to the
threshold-voltage stage, 1 h 12 min for round 1, about 1 h 15 min for round 2, and the
top's sign-off run (94 minutes in run 029 on the machine of run 027, whose first top
route took 2,530 s against this run's 2,885 s), with its IR variants and own checks.

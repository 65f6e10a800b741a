=====================================================
Run 031: Both Levels from an Empty Build, Unfinished
=====================================================

``make -j2 signoff`` on an empty ``build/`` at commit 63e0579, on a new build machine,
to build both levels with the committed last-violation ECO (two rounds, with the slice
pin allowance of run 030), sign both off, and read the project's own checks. The run was
stopped with the build machine's session, in the top's timing ECO, during its detailed route. No top layout of
this run finished.

1 Slice
=======

Stage times (four threads a session, twelve for the detailed route):

.. code-block:: text

   1_synth 64 s, 2_floorplan 16 s, 3_pdn 30 s, 4_place 178 s, 5_cts 404 s,
   6_groute 213 s, 6_route 2,616 s (0 markers), 7_final 21 s, reports 38 to 82 s a mode,
   views 87, 45 and 15 s (SS, TT, FF)

The whole ``signoff`` run (``signoff run signoff/rdu_slice.toml``, beside the top's first
stages):

.. code-block:: text

   SIGNOFF PASS rdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack     setup +38.5 ps (func SS, core_valid[2] to u_input.port_count[32]_reg/D),
             hold +6.9 ps (FF)
   ir        0.373% (limit 0.6%), power 34.0 mW at TT
   record    22 of 22 items passed (hold_slack_ns 0.006914, recorded as 0.007098)
   mutants   96.7% (29 of 30), control 100%; coverage 100% lines, 99.2% branches

Outside ``make signoff``, which reaches them only after the top: the four slice IR
variants (``signoff run signoff/ir/rdu_slice.VARIANT.toml --only power,ir``) read
func SS 0.387% VDD and 0.346% VSS, func FF 0.430% and 0.378%, shift SS 0.105% and 0.091%,
shift FF 0.115% and 0.097%, each within the slice's 0.6% share and equal to run 027's, and the slice parts of the own checks read: scan shift PASS (8 chains, 504 to
505 flops, balance 0.20%), SLVT share PASS (0.17%), hold buffers PASS (5.27% of cell
area).

2 Top
=====

.. code-block:: text

   stage          setup SS   hold FF    figures
   4_place        +56.4 ps   .          25,759 cells, 411 s (ideal clocks)
   6_cts          +7.5 ps    +4.6 ps    30,463 cells, 4.91% hold buffer area, 1,072 s
   6_test_hold    .          .          shift hold at FF -12.8 to +10.0 ps, 322 hold buffers
   7_groute       +11.3 ps   +5.0 ps    30,957 cells, 460 s
   7_route        .          .          0 router markers, 7,166 s on twelve threads
                                        (iterations 30, 47, 22 and 13 minutes, then clean)
   7_eco steps    +21.7 ps   +5.0 ps    514 hold buffers (func), 206 (capture FF)
   7_eco route    823 cells changed, wires of 36,952 nets destroyed (as in run 027);
                                        9,530 violations after iteration 0, iteration 1
                                        running when the run was stopped

The stages up to the timing ECO's steps repeat run 027's figures (placed WNS, the ECO's
hold buffers and its 823 changed cells and 36,952 rerouted nets), as a fixed thread count
should give. The top's first detailed route took 7,166 s here against 2,530 s on the
earlier build machine in run 027.

3 Not Run
=========

Neither round of the last-violation ECO ran, so the slice pin allowance of run 030 has
not been read on a layout. The top's final database, its sign-off run, its IR variants,
the own checks of the top (flat timing among them), ``make reports`` and ``make handoff``
did not run. A clean ``make signoff`` on this build machine needs an estimated 15 hours or more: the
top has four detailed routes of the whole design (the route, the timing ECO's and one for
each round of the last-violation ECO), the first 7,166 s here, before its sign-off
run. The estimate takes this run's stage times, the timing ECO's route as long as the
first, and the ratios of run 029 on the earlier build machine for the rest (each round's
route of every signal net 1.6 times the first route, the top's sign-off run 94 minutes
there): about 1 h for the slice, 5 h for the top to the threshold-voltage stage, 7 h for
the two rounds and 2 to 3 h for the top's sign-off run.

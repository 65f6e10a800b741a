==================================================
Run 017: Slice Strap Moves Bounded, Whole Sign-off
==================================================

1 Change
========

Slice flow of commit 962cd43 on the synthesis, floorplan, grid and placement of runs 009
and 015. Against run 015 (``015-slice-straps.rst``):

* a tree cell moves at most 1.6 um onto a strap pair (half the 2.7 um pitch and a
  little), and never to a pair that stands further from the span of its loads than the
  cell does; the bank clock buffers keep their 6 um reach;
* detailed routing runs on twelve threads (pinned in ``slice.mk``), the other stages on
  four.

2 Result
========

.. code-block:: text

   [INFO FLW-0066] clock drivers on strap pairs: 397 moved, 128 left in place
   [INFO FLW-0064] banks on delaynet_1_clk_core: 127.7 ps, target 122.5 ps
   [INFO FLW-0063] gated branches: 36 delay buffers
   [INFO DRT-0199]   Number of violations = 0.

Flow figures at the final stage (``7_final.func.metrics``):

.. code-block:: text

                          run 009    run 015    run 017
   setup_wns_slow_ps         39.1       48.7       38.7
   hold_wns_fast_ps           6.1        4.9        7.1
   skew_slow_ps              30.6       31.0       32.5
   cells                   33,967     34,050     33,990
   hold_area_pct             5.23       5.33       5.26
   slvt_pct                  0.49       0.32       0.17
   clock_pin_slew_max_ps     47.1       78.0       41.6

The project's own checks on this slice: scan shift simulation passes through all eight
chains (504 to 505 flops, balance 0.20%), SLVT 0.17% of cells, hold buffers 5.26% of cell
area.

3 Sign-off
==========

The whole run, ``signoff run signoff/rdu_slice.toml -j 8`` on this database, ended
**SIGNOFF PASS**: 28 checks passed, none failed; frozen, antenna, rebuilt, levels, goals
and faults had nothing to judge. Its lines:

.. code-block:: text

   pass setup/func/SS: 0.038172 ns, core_valid[2] to u_input.port_count[32]_reg/D
   pass hold/func/FF: 0.007098 ns, u_tree.gen_lane[1].u_final.sum[19]_reg/QN to u_send.u_skid.skid_data[51]_reg/D
        (the same in shift and capture)
   pass slew/func/TT: 38.506 ps (at most 60), u_accum.wr_data[24]_reg/CLK; 0 of 4034 pins over
   pass port_skew/func/SS/clk_core: 0.018639 ns (at most 0.0588)
   pass drop/VDD: 0.37329 % (at most 0.4), 2.61 mV at clkbuf_0_u_accum.h1_clk (92.556, 59.13)
   pass drop/VSS: 0.33329 % (at most 0.4), 2.33 mV at clkbuf_0_u_accum.gen_lane[0].u_add.sum_clk (85.914, 64.26)
   pass power: 34 mW on the run test=workload, mode func, corner TT
   pass coverage: lines 100 %, branches 99.187 %; mutants: 96.667 % of all, 100 % of control
   pass drc, lvs, equiv, rtl, gatesim, electrical, crossings, record

The four IR variants, each ``--only power,ir -j 1`` with its own ``--out``
(``r17-ir-VARIANT``):

.. code-block:: text

   func SS    31.12 mW   VDD 0.36651 %  VSS 0.32937 %   pass
   func FF    38.81 mW   VDD 0.40623 %  VSS 0.35922 %   fail (VDD, at most 0.4)
   shift SS   11.97 mW   VDD 0.11778 %  VSS 0.12206 %   pass
   shift FF   14.76 mW   VDD 0.12831 %  VSS 0.12766 %   pass

The bound on the moves left the tree buffer ``clkbuf_0_u_accum.h1_clk`` where the tree
builder put it: the nearest strap pair that reaches its row stands about 2 um away. It is
now the peak on VDD, 0.37% at TT and 0.406% at FF, where run 015, which moved it, read
0.30% and 0.33%. The FF variant stands in ``signoff/pending`` as
``rdu_slice.func_FF:ir``.

4 Next
======

Let a tree buffer with no strap pair within reach take a pair up to 2.7 um away where
that keeps it within the span of its loads, or give the rows beside it a pair of its own,
so that ``clkbuf_0_u_accum.h1_clk`` stops setting the FF drop.

5 Not Checked
=============

The top was not built on these views.

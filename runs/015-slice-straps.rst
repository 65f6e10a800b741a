================================================
Run 015: Slice Clock Drivers on the Strap Pairs
================================================

1 Change
========

Slice flow of commit 4282e19 (the tree stage), on the same synthesis, floorplan, grid and
placement as run 009, rebuilt on four threads. The previous flow was rebuilt beside it in a
build folder of its own and gave run 009's figures again to the tenth of a picosecond
(func setup +39.1 ps, hold +6.1 ps at FF, register skew 30.6 ps, 33,967 cells), so the
differences below come from the change alone.

Run 009 read the slice's worst static drop at the bank clock buffer ``bank_clock_buffer_0``
(BUFx16f, 28 uW), 2 um from the nearest V2 to V4 stack, with the bank halo on its other
side. Each M2 rail is 18 nm wide (46 ohm/um) and reaches M5 through one stack (46 ohm) at
each strap, so the rail run to the stack carried most of the drop. The tree stage now:

* moves every cell that drives a clock net (tree buffers, clock gates) along its row so
  that it stands centred on the nearest M5 strap pair of the cell grid, up to 6 um away,
  and holds it there while the other cells are legalized (519 moved, 6 left where no free
  pair and row took them);
* gives each bank clock pin a buffer of its own (eight in place of four), each centred on a
  strap pair near its pin, the two of a bank in rows two apart, which share no rail.

The holds are released after the tree stage's last legalization.

2 Result
========

The tool's lines (``signoff run signoff/rdu_slice.toml --only power,ir``, out
``r15-ir``):

.. code-block:: text

   pass drop/VDD: 0.30414 % (at most 0.4), 2.13 mV at place1716 (92.826, 41.31)
   pass drop/VSS: 0.33043 % (at most 0.4), 2.31 mV at place1716 (92.826, 41.58)
   power: 34.04 mW on the run test=workload, mode func, corner TT

Against run 009 (0.521% VDD at ``bank_clock_buffer_0``, 0.577% VSS at a tree buffer beside
it), the drop fell by 42% and the peak moved away from the clock cells to a placement
buffer.

Flow figures at the final stage (``7_final.func.metrics``), run 009 and this run:

.. code-block:: text

                          run 009    run 015
   setup_wns_slow_ps         39.1       48.7
   hold_wns_fast_ps           6.1        4.9
   latency_mean_slow_ps     270.5      280.6
   skew_slow_ps              30.6       31.0
   cells                   33,967     34,050
   hold_area_pct             5.23       5.33
   slvt_pct                  0.49       0.32
   clock_pin_slew_max_ps     47.1       78.0

Detailed routing came back to 0 markers. The clock pin slew at SS rose from 47.1 to
78.0 ps; section 3 gives its cause.

3 Sign-off
==========

The four IR variants, each ``signoff run signoff/ir/rdu_slice.VARIANT.toml --only
power,ir -j 1`` with its own ``--out`` (``r15-ir-VARIANT``), pass:

.. code-block:: text

   func SS    31.16 mW   VDD 0.29143 %  VSS 0.31762 %   at place1716
   func FF    38.87 mW   VDD 0.33091 %  VSS 0.35818 %   at place1716
   shift SS   11.99 mW   VDD 0.11111 %  VSS 0.11571 %   at place1593, place1525
   shift FF   14.79 mW   VDD 0.11403 %  VSS 0.12104 %   at place1593, place1525

Run 009 read func SS 0.52% / 0.58% and func FF 0.54% / 0.61%. The three pending rows of
the slice's drop were taken out.

The whole run (``signoff run signoff/rdu_slice.toml -j 4``, started once the pending rows
were out) ended SIGNOFF FAIL: 27 checks passed, ``clocks`` failed. Its lines:

.. code-block:: text

   fail slew/func/TT: 75.187 ps (at most 60), u_accum.h2_data[14]_reg/CLK; 9 of 4034 pins over
        (the same in shift and capture)
   pass port_skew/func/SS/clk_core: 0.012265 ns (at most 0.0588)
   pass setup/func/SS: 0.048451 ns, core_valid[3] to u_input.port_count[43]_reg/D
   pass hold/func/FF: 0.004744 ns, scan_in[2] to u_send.u_skid.main_data[45]_reg/SI
   pass drop/VDD 0.30414 %, drop/VSS 0.33043 % (at most 0.4)
   pass mutants: 96.667 % of all, 100 % of control; coverage: lines 100 %, branches 99.187 %
   pass drc, lvs, equiv, rtl, gatesim, electrical, record

The nine pins are the eleven registers of one leaf net,
``clknet_3_5__leaf_u_accum.h2_clk``, which spread 24 um across two banks
(x 92.5 to 116.5 um). Its buffer ``clkbuf_3_5__f_u_accum.h2_clk`` stood at x 92.07 um in
run 009 and was moved 2 um west, away from its registers, to the strap pair at 90.58 um;
no other net passed 60 ps. Run 017 limits the move to 1.6 um and forbids any move away
from a driver's loads.

4 Not Checked
=============

The top was not built on these views to its end (run 016 stopped in detailed routing).

==========================================================
Run 013: Top Clock Tree Without the Root Delay Chains
==========================================================

Runs 013 and 014 start from run 012's scan database (``5_scan.odb``, commit 34ccc33) and
change only the clock tree stage. They ran in a build folder of their own. Run 013 stopped
at global route; run 014 is recorded in ``014-top-tree-final.rst``.

1 Diagnosis
===========

Run 012 misses hold at FF on the ports into the slices (``core_valid`` and the crossbar
inputs) while the same ports have little setup slack at SS. The paths of run 012's final
database, read with ``report_checks -format full_clock_expanded`` at SS:

.. code-block:: text

   clk_core (in) .. wire10929/Y                                          122.6
   clkbuf_0_clk_core/Y                                                   162.3
   delaybuf_252 .. delaybuf_258 (7 x BUFx12f, latency balancer)          283.0
   u_test_ctrl.u_column_mux_0.u_mux/Y (AO22x2, slew 131.9)               393.5
   ...
   u_test_ctrl.u_column_mux_3.u_mux/Y (AO22x2, 28.0 fF, slew 229.3)     91.6 ps of delay
   clkbuf_0_clk_column[3]/Y                                             90.1 ps of delay
   u_crossbar.u_source_4.u_input_skid.skid_data[41]_reg/CLK               883.3
   (the register at the mean arrival, to which the port budgets count)

The tree builder's latency balancing (``CTS-0036 inserted 259 delay buffers``) put chains of
seven delay buffers ahead of the column 0 and column 1 muxes, because the column 3 mux,
an AO22x2 with its tree's first wire on its output, took 182 ps with the buffer after it.
The register at the mean arrival sat 883 ps from the clock port, and a slice clock pin
529 ps. A port budget counts from the mean arrival, so no reconvergence credit applies,
and the 5% derate acts on both clock paths in full: the longer the tree, the narrower
each port path's window between setup at SS and hold at FF.

2 Changes and Results
=====================

The first form put a root buffer on each mux output before the tree was built. The tree
builder then balanced the buffered branches badly: the top registers' arrivals spread from
640 to 1,089 ps at SS (core clock spread 448 ps, against 55 ps in run 012), and that form
was dropped at the tree stage.

Run 013 (``6_cts.tcl`` of commit b1148e6 without its ``repair_clock_nets`` line) puts the
root buffer beside each mux output after the tree is built, and takes the latency
balancer's delay buffers ahead of the muxes out; the columns are then balanced at the
muxes' functional inputs by the stage's own balancing, as before. The split of a column
into its slice side and register side follows branches that hold both (column 2 now has
them), and delay chains go on each net of a side. The tool's own lines:

.. code-block:: text

   [INFO FLW-0172] column 0: top registers 685.2 ps, slice registers 666.3 ps
   [INFO FLW-0172] column 1: top registers 589.0 ps, slice registers 594.4 ps
   [INFO FLW-0172] column 2: top registers 624.3 ps, slice registers 621.6 ps
   [INFO FLW-0172] column 3: top registers 732.8 ps, slice registers 728.4 ps
   global route:  setup_wns_slow_ps 13.6, hold_wns_fast_ps -16.0, hold_tns_ps -63.1,
                  hold_area_pct 8.15

The ``core_valid`` ports gained setup slack (+25 to +46 ps at global route, against +9.8 ps
at the routed run 012), but hold repair left a miss at FF (worst ``core_valid[30]`` to
``u_slice_7/core_valid[2]``, -8.5 ps in a session on the global-route database) and took
8.15% of the cell area in hold buffers, over the 8% bar. The column 3 mux buffer drove a
long wire to its tree's root (``clkbuf_0_clk_column[3]``: 93 ps at FF, 88 ps at SS). A
wire's delay hardly changes between corners while a cell's falls by about 40%, so column 3,
balanced at SS, reached its slice pins 43 ps after column 1 at FF (345 against 302 ps).

Run 014 adds ``repair_clock_nets -max_wire_length 80`` after the mux buffers, so that
each column is made of cells and short wires alike (commit b1148e6). At the tree stage the
mean register arrivals are 753 to 803 ps at SS, against 842 to 866 ps in run 012; at
global route hold is met at FF:

.. code-block:: text

   tree:          setup_wns_slow_ps 0.8, hold_wns_fast_ps 4.8, hold_area_pct 5.04
   global route:  setup_wns_slow_ps 12.2, hold_wns_slow_ps 14.5, hold_wns_fast_ps 5.0,
                  hold_area_pct 5.41, no overflow
   core clock spread, slow: 102.6 ps    (run 012 at the tree stage: 54.7 ps)

Against run 012 at global route (setup +10.3 ps, hold +0.9 ps at FF, 7.78% hold area),
run 014 has more slack on both sides with 30% less hold-buffer area, and was taken on to
routing. Its weak point is the spread of the core tree at global route, 102.6 ps at SS
(top 0 up to 856.9 ps, top 3 down to 754.3 ps, and the AXI registers 29.6 ps after
column 3, which the AXI root could not take back), against the 100 ps skew bar; the
figure that counts is the hierarchy's skew on the final database.

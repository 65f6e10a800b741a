=============================================
Sternway-RDU Integration Notes
=============================================

1 Block
=======

Sternway-RDU is delivered as one hardened top level, ``sternway_rdu``, that holds eight
placed copies of the hardened slice ``rdu_slice``. The ports and registers are specified in
the interface specification, and the floorplan and budgets in the implementation plan.
These notes list what the chip around the block must provide.

2 Clocks
========

The chip's clock generator must provide the clocks listed below.

==========  ==========  =================================================================
Clock       Frequency   Requirement
==========  ==========  =================================================================
clk_core    850 MHz     free-running through either reset
clk_axi     425 MHz     divided from clk_core, with each rising edge on a rising edge of
                        clk_core at the block's ports, within 14 ps either way, and
                        running through either reset
clk_test    200 MHz     50% duty cycle, used in the scan modes only
clk_test_q  200 MHz     the same waveform delayed by 1.25 ns
==========  ==========  =================================================================

The skew allowed between the two clock ports follows from the register paths between the
domains on run 029's final database, whose worst slacks are listed below. That layout is
not the one that the repository now builds, whose last-violation ECO has changed; the
figures below and the scan enable tree of section 5 are to be read again on the layout
that replaces it. A ``clk_axi``
late by d takes d from the core-to-AXI hold and the AXI-to-core setup slack, and one early
by d takes it from the other two, so the block tolerates 14.2 ps late and 17.1 ps early,
beyond the clocks' own 10 ps hold uncertainty.

======================  ==============  ==============
Paths                   Setup, SS       Hold, FF
======================  ==============  ==============
clk_core to clk_axi     +594.0 ps       +14.2 ps
clk_axi to clk_core     +694.7 ps       +17.1 ps
======================  ==============  ==============

The AXI4-Lite master must be clocked by the same ``clk_axi`` edge, since the 1,176 ps
budget of the ``axi_`` ports is timed against ``clk_axi`` at the block's port. The core
and AXI trees inside the block are balanced to the same insertion delay at the registers
that pass job settings and status between the two domains.

The clock tree latencies in the timing views of the hand-off, from the block's clock pin
to the registers (run 025's top on run 017's slice), are given below, each the
first entry of the view's clock tree path table (the least input slew). The top's figures include the slices'
own trees.

==================================  ==============  ==============  ==============
Latency                             SS              TT              FF
==================================  ==============  ==============  ==============
``sternway_rdu``, ``clk_core``      455 to 781 ps   344 to 585 ps   281 to 474 ps
``sternway_rdu``, ``clk_axi``       709 to 734 ps   535 to 554 ps   433 to 448 ps
``rdu_slice``, ``clk``              163 to 259 ps   125 to 193 ps   104 to 158 ps
==================================  ==============  ==============  ==============

The timing views carry no derate in their delay arcs, so the analysis that uses them
derates those as its own cells. The setup and hold arcs of the slice view's input pins
are the margins of the slice's own paths timed with the block's 5% derate (0.95 early,
1.05 late), since an analysis does not derate check arcs. The top view's check arcs are
written without the derate on the top's own paths.

``clk_test`` and ``clk_test_q`` keep a fixed phase step of 1,250 ps, so the four shift
phases rise at 0, 1,250, 2,500 and 3,750 ps of each 5,000 ps test cycle.

3 Resets
========

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low and synchronized inside the
block. Their minimum low times are given in the interface specification. The 32 core
senders and the L2 receiver must share ``rst_core_n``, and the AXI4-Lite master must share
``rst_axi_n``, because the block drops its handshakes in reset and a sender that holds a
beat across a reset would shift every later beat of its port.

4 Physical
==========

The block's signals use M1 to M7. M8 and M9 carry the power mesh, which is fed from a
50 um bump array with VDD and VSS in a checkerboard. Each slice keeps a notch at its outer
corner, 30% of the long edge by 40% of the short edge, for the cluster's mesh router. The
notch is free of rows, pins and wires on every layer of the block, and the router may use
M8 and M9 over it. Core ports sit on the north edge (clusters 4 to 7) and the south edge
(clusters 0 to 3) over their slices, the L2 and AXI4-Lite ports on the east edge, and
``clk_core``, ``rst_core_n`` and the test ports on the west edge.

5 Test
======

In the scan modes ``test_mode`` is held at 1 for the whole test and ``scan_en`` selects
shift or capture. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and
``scan_out`` is held at 0 while ``test_mode`` is 0, so it has no functional timing. The ASAP7
scan flop has only an inverted output, so the data inverts at each flop of a chain, and the
pattern generator must allow for it. The chain and phase definitions of the hand-off give
each chain's segments, lengths and phases. Column k shifts and captures on phase
3 - k, and column 3 shares phase 0 with the AXI domain, so every phase crossing goes from
a later phase to an earlier one. Capture pulses each phase once, in the order 0, 1, 2, 3.

======================  ==========================================================
Test item               Value
======================  ==========================================================
Chains                  8, ``scan_in[i]`` to ``scan_out[i]``, 4,722 to 4,734 flops
                        each (run 027), every flop inverting
Chain order             top segment, then the south and north slice of each
                        column from west to east, then a return wire to the west
Port budget             2,500 ps outside the block for every port in both test
                        modes, against the phase of the port's column
Scan enable             changes only in the first of two dead cycles, 0 to
                        1,250 ps after its left-out ``clk_test`` rise (below)
Reset ports             as below
======================  ==========================================================

The tester stops the test clocks for two test periods, dead cycles in which neither
``clk_test`` nor ``clk_test_q`` pulses, around every change of ``scan_en``. The change
comes at most 1,250 ps, one phase step, after the first dead cycle's left-out ``clk_test``
rise, so two dead cycles stand between the last shift cycle and the capture cycle and two
between the capture cycle and the next shift cycle. Phase p then has its next edge 10,000
ps plus p x 1,250 ps after that left-out rise and its last edge 5,000 - p x 1,250 ps
before it. The ``scan_enable`` constraint mode leaves ``scan_en`` free in test mode and
times every path from it, to the scan flops, the clock gates and the slices, against this
window at SS and FF. On run 029's final databases the top's tree reaches its last SE pin
or slice pin 4,047.8 ps after the port's first stage at SS (spread 3,997.6 ps), and each
slice's own tree adds up to 1,931.6 ps. On run 027's, whose tree read 4,022.7 ps, the
worst path had 3,429.3 ps of setup slack at SS (``u_slice_3``, phase 0) and 876.0 ps of
hold slack at FF.

In both test modes the reset synchronizers are bypassed, so ``rst_core_n`` and
``rst_axi_n`` reach their registers directly, and in each slice they force the handshake
outputs idle without a register. The tester must change a reset port only with the
``clk_test`` edge that opens a shift cycle (``scan_en`` high), never in a capture cycle,
and hold it until its next change. In a shift cycle every flop of a chain takes its scan
input and the clock gates are held open, so the first edge that samples the change through
a functional path is the capture cycle's, at least one test period later. The block's
test-mode constraints give each reset wire, through the slices' reset-forced outputs too,
one test period, 5,000 ps, from the clock sources. The longest such path, from
``rst_core_n`` through a slice's forced drain outputs into column 2, takes 1,524.6 ps at SS
(run 025, flat timing). The slices' timing views are written with ``test_mode`` low and do
not carry these paths, so an integrator's timing of the block on its views does not see
them; the block's own flat timing does.

6 Power
=======

The specification allows 3% of static IR drop per rail at 1.25 times the load, which is
2.4% at the simulated load. The drops of the two levels add: the top takes 1.8% from the
bumps to each slice's M7 supply pins, and the slice takes 0.6% from those pins to its
cells. A chip that feeds the block other than from the 50 um bump array over the M9 mesh
must keep the drop at the slices' supply pins within the top's share.

The mesh has VDD and VSS pairs of 0.98 um M8 straps on a 2.96 um pitch and 2.0 um M9
straps on a 6.0 um pitch, fed by 16 um bumps on a 50 um checkerboard. The measured drops
at 1x load, with each slice's power from its own runs, are given below (run 025 for the
top, run 017 for the slice).

================  ==================  ==================
Load and corner   Top (bump to pin)   Slice (pin to cell)
================  ==================  ==================
Functional, SS    1.00%               0.367%
Functional, FF    0.84%               0.406%
Shift, SS         0.39%               0.122%
Shift, FF         0.32%               0.128%
================  ==================  ==================

Two figures rest on estimates. The banks have a typical timing view only, used at every
corner. Their power comes from the kit's Liberty, which gives 4.7 mW a bank on the
workload and 1.8 mW in shift, above the plan's 3 mW and 0.2 mW, so the drops above
overstate the banks' share.

7 Ports
=======

The ports are placed and timed as given below. Inputs are modelled as driven by a
BUFx2 cell and outputs as loaded with 4 fF (8 fF on the L2 port).

==================  =============  =======  ==============================================
Ports               Side           Layer    Budget outside the block
==================  =============  =======  ==============================================
Core ports          north, south   M5       470 ps of the 1,176 ps core period
L2 port             east           M4       650 ps, registered in the last drain stage
AXI4-Lite           east           M4       1,176 ps of the 2,352 ps AXI period
Clocks, resets,     west           M4       test ports: 2,500 ps in the test modes
test ports
==================  =============  =======  ==============================================

=============================================
Sternway-RDU Implementation Plan
=============================================

1 Design
========

Sternway-RDU is the split-K reduction unit of a 32-core NPU chiplet. It adds the FP32
partial outputs of the 32 cores element by element and writes the sums to L2, in a fixed
order so that every result is bit-reproducible. It is built in ASAP7 at 850 MHz as a top
level, ``sternway_rdu``, that holds eight copies of one hardened slice partition,
``rdu_slice``. Slice k serves cluster k, the four cores 4k to 4k+3.

The ports, registers and the behaviour seen at them are specified in the interface
specification. This document gives the internal organization, the clocking, the floorplan
and the budgets from which the sizes and margins follow.

2 Data Flow
===========

A job of LENGTH words is set and started through AXI4-Lite. Each core then sends LENGTH/2
beats of four elements in ascending word order. The slice of the cluster waits for the same
beat from its four cores, adds the four values of each element in a fixed tree and sends one
crossbar flit per word (at two lanes) to the home slice of the word, A[5:3]. The home slice
adds the eight cluster sums of each element in cluster order into its accumulation banks.
Cluster 7's sum is final and goes to the drain path instead of the bank. The four drain
merge stages along the spine carry the result beats to the L2 port.

The units of the slice and their registers on the data path are listed below.

==================  ===========================================================  =========
Unit                Function                                                     Registers
==================  ===========================================================  =========
Input stage         four valid/ready ports with skid buffers, address check,     2
                    join of the four beats, split into lanes
Adder tree          per lane (c0+c1)+(c2+c3), two-stage FP32 adders              4
Send port           flit register toward the crossbar                            1
Receive port        skid buffer whose head is RX                                 1
Accumulate engine   read, six-way select, FP32 add, write-back, forwarding       7 to the
                                                                                 bank write
Banks               four fakeregfile_128x64 (1R1W, 128 x 64) behind a wrapper    1 on read
Drain path          pairs the final words of a beat, four-beat FIFO              1
==================  ===========================================================  =========

2.1 Lanes
---------

``LANES`` sets the number of FP32 elements that a slice adds per cycle. It is one value
for the top and all eight slices, given by the define ``RDU_LANES`` (2 when it is not
given), so that INFO, the lane masks of the crossbar and the slices always agree. The
value whose slice size lies nearest 24,000 cells at the first synthesis is kept. At two
lanes the slice has 29,320 cells and at one lane 18,557 (run 001), so ``LANES`` is 2: one
lane lands further from the estimate (5,443 cells under it) than two (5,320 over it). A
beat then takes two cycles, each slice retires two accumulations per cycle and the unit
retires 16.

The planned size is therefore what ``LANES = 2`` gives, not the specification's estimate.
In the sign-off size check of runs 017 and 018, the slice has 29,316 cells at synthesis and
33,990 placed, and the top 20,779 and 31,220. The unit then has about 303,000 placed cells
(eight slices and the top), against the specification's estimate of about 211,000. The
locked ``cells`` bar of each level is the size check's ceiling, set at twice the level's
estimate because synthesis settings alone move a count by half; it does not restate the
specification's estimates, and both levels lie under it.

2.2 Accumulate pipeline
-----------------------

The accumulate engine reads the running sum of a word, adds the new cluster sum and writes
the word back. The edge at which each register loads, counted from the edge that loads RX,
is given below.

====  ===================  ===============================================
Edge  Register             Contents
====  ===================  ===============================================
0     RX                   received flit, drives the bank read address
1     bank read register   inside the macro
2     RD                   bank data
3     OP                   adder operands, after the select cycle
4     AD                   adder middle stage
5     RES                  sum
6     WR                   write register at the banks
7     bank                 write captured
====  ===================  ===============================================

The address compare and six-way select between edges 2 and 3 are fixed to one cycle. The
sources are RD, -0.0 for cluster 0, RES, WR, and the history registers H1 and H2, which
hold the words that the bank captured at the last two edges. A contribution d cycles
behind an earlier one to the same element takes that sum from RES (d = 3), WR (4), H1 (5),
H2 (6) or the bank (7 or more). At d of 1 or 2 it waits in RX. The compare key is the word
address and the lane. At one lane each lane is written through the bank write mask, so the
two lanes of a word never wait for each other.

The sequencer keeps one element's contributions eight cycles apart in steady state (16 at
one lane), so forwarding and stalls occur only in a job's last, short granule. Cluster 0's
contribution is added to -0.0, which replaces the stale word, so the banks are never
cleared.

2.3 Crossbar and sequencer
--------------------------

Each source's flit passes a top input skid buffer in its own column and a skid buffer at
the spine midpoint, from which it is offered to all eight destination muxes. The mux of
destination j takes flits only from cluster turn[j], and the pointer advances after a flit
with the granule-end flag. All clusters send the same words in the same order, so every
word receives its contributions in cluster order. After the first granules the clusters
run one granule apart and all eight destinations take a flit every cycle. A flit passes
four registers from the send register to the home slice's RX (top input, midpoint, mux
output, RX), within the limit of six.

2.4 Rules settled by the models
-------------------------------

The ordering protocol and the accumulate pipeline were model-checked before their RTL was
written (``make model``). Neither model found a fault in the plan. The rules below were
left open by the plan and are fixed here, as the models and the RTL apply them.

* A flit carries no cluster number. The receiving slice keeps its own turn count, which
  advances on each granule-end flag at RX, and the ordering model shows that it always
  equals the sending cluster.
* The select takes -0.0 for cluster 0 first, then the youngest match among RES, WR, H1 and
  H2, then RD.
* H1 and H2 shift on every edge and hold an invalid entry when the bank captured nothing.
* The stall compares RX only against the bank read register and RD.
* A cluster-7 flit reserves its drain FIFO entry per beat, on the first final word of the
  beat.
* At one lane a word is sent as lane 0 then lane 1, and the flags ride on lane 1 only.

In legal traffic the shortest granule has two words, so a distance of 1 never occurs at
two lanes, and at one lane distances 2 and 3 never occur either. The stall on the bank
read register is therefore unreachable from the ports. ``model/FINDINGS.rst`` lists what
each model leaves out.

3 Clocks
========

3.1 Clock sources
-----------------

The clocks and their sources are listed below. These names are used by the constraints
and the sign-off limits.

==========  ===========================================  ========  ===============================
Clock       Source                                       Period    Drives
==========  ===========================================  ========  ===============================
clk_core    port clk_core                                1.176 ns  slices, crossbar, sequencer,
                                                                   drain chain, job control
clk_axi     port clk_axi, divided from clk_core by the   2.352 ns  AXI4-Lite registers
            chip's clock generator
clk_test    port clk_test                                5.0 ns    shift phases 0 and 2
clk_test_q  port clk_test_q, 1.25 ns after clk_test      5.0 ns    shift phases 1 and 3
==========  ===========================================  ========  ===============================

The rising edges of ``clk_axi`` fall on every other rising edge of ``clk_core`` at the
ports, so the two clocks are timed together and the crossings between them are plain
synchronous paths. A start request from the AXI domain is held for one ``clk_axi`` cycle and
taken once by an edge detector in the core domain. Job state returns to the AXI domain as
levels. The two trees are balanced to the same insertion delay at the crossing registers.

3.2 Shift phases
----------------

The test controller makes four shift phases from the two test clocks, as listed below.
Columns are numbered 0 to 3 from west to east, and each holds two slices and the top logic
above them.

=====  ======================  ============  ======================================
Phase  Source                  Rising edge   Clocks in test modes
=====  ======================  ============  ======================================
0      clk_test                0 ns          column 3 and the AXI domain
1      clk_test_q              1.25 ns       column 2
2      inverted clk_test       2.5 ns        column 1
3      inverted clk_test_q     3.75 ns       column 0
=====  ======================  ============  ======================================

One clock mux per column, selected by ``test_mode``, passes ``clk_core`` in functional mode
and the column's phase in test modes. A fifth mux after the ``clk_axi`` port passes phase 0.
Each phase edge switches two slices and a quarter of the top, so the wafer-sort probe supply
sees a quarter of the shift current per edge.

The chains run from west to east, so every crossing between columns goes from a later
phase to an earlier one. Launched at 3.75 ns in column 0, a bit is captured in column 1 at
7.5 ns, which leaves 3.75 ns for setup and 1.25 ns of hold margin against the column-1 edge
at 2.5 ns. Such a crossing needs neither a lockup latch nor hold buffers.

``scan_en`` reaches every scan flop, clock gate and slice from one port, and between the
last shift edge of column 0 and the capture edge of column 3 only one phase step would be
left for its tree. The tester therefore stops the test clocks for two test periods, dead
cycles, around every change, and changes it at most one phase step after the first left-
out ``clk_test`` edge. Phase p then has its next edge two periods and p phase steps after
that edge and had its last one period less p phase steps before it, so the enable's trees
have at least seven phase steps. Two dead cycles are needed because the trees, built by
slew repair as chains of buffers, take about 3.2 ns at the top's placement and 1.9 ns in
the routed slice at SS (run 027). A constraint mode of its own, ``scan_enable``, times
these paths (integration notes, section 5).

3.3 Skew budget
---------------

Skew is held within 100 ps through the hierarchy in the core domain and within each shift
phase. The budget is split as below.

============================================  =========
Part                                          Budget
============================================  =========
Slice tree, flop to flop inside one slice     40 ps
Top tree to slice clock pins, across slices   40 ps
Top registers against the slices' mean        20 ps
============================================  =========

The banks are clocked about 60 ps early for their 50 ps input hold, which the plan takes
from the slice tree's useful skew and not from the budget above.

4 Resets
========

``rst_core_n`` and ``rst_axi_n`` are asynchronous inputs. Each is synchronized in its own
domain on both edges by a three-flop wrapper. The second flop ends the synchronizer, and its
output forces the domain's handshake outputs idle. The third flop clears the state one cycle
later, and on release the outputs stay idle until the state is out of reset. The top
copies its core reset once per column, so that the reset net never crosses the die in one
cycle, and each slice synchronizes its ``rst_n`` again. The slices therefore leave reset
two cycles after the top's columns. The core-in-reset level sent to the AXI domain stays
high for five cycles after the top synchronizer releases, so no START reaches a slice that
is still in reset.

The minimum low time of ``rst_core_n`` follows from the path that it must clear, as below.

==============================================================  ==========
Step                                                            Cycles
==============================================================  ==========
Sampled by the top synchronizer (worst case)                    2
Held through the slices' own synchronizers                      2
CORE_RESET sampled on at least one clk_axi edge                 2
Margin for the sampling uncertainty at both ends                2
Total, in clk_core cycles                                       8
==============================================================  ==========

The AXI domain has no second level of synchronizers, so ``rst_axi_n`` needs two
``clk_axi`` edges to be sampled and two to clear its registers, four cycles in all. The
outcome of a reset of each domain alone is given in the interface specification. Every
register without a reset in the RTL is a data register whose valid bit is reset.

In test modes the synchronizers are bypassed, so the reset port acts on the state directly
during capture. The tester changes a reset port only with the edge that opens a shift
cycle, never in a capture cycle, so the first edge that samples the change through a
functional path comes at least one test period later, and every reset wire is timed to
one test period (integration notes, section 5).

5 Floorplan
===========

5.1 Slice
---------

The slice outline is an L whose bounding box is 1.6:1, with a notch of 30% of the long edge
by 40% of the short edge at the outer corner for the cluster's mesh router. The outline is
sized from the expected final cell area, since utilization is judged on the final layout.
The first cut from the planned 24,000 cells and the outline after the first synthesis
(run 001) are given below.

==========================================  ======================  ======================
Item                                        First cut               After synthesis
==========================================  ======================  ======================
Cells after synthesis, scan flops included  3,400 um2               3,836 um2
Cells after routing (x 1.12)                3,808 um2               4,296 um2
Hold buffers                                136 um2                 172 um2
Banks                                       1,124 um2               1,124 um2
L area at 54% of the final area             9,385 um2               10,356 um2
Bounding box (L area / 0.88)                130.6 x 81.7 um         136.9 x 85.9 um
Notch (30% by 40%)                          39.2 x 32.7 um          41.1 x 34.3 um
==========================================  ======================  ======================

In slice coordinates the spine edge is north and the outer long edge south, and the notch
takes the south-east corner. The notch has no rows, pins, straps or wires. The core ports
sit on the south edge west of the notch, with the input stage along that edge and the adder
tree north of it. The send port pins are on the west half of the spine edge, the receive
and drain pins on its east half. The banks sit at the east end of the long arm, north of
the notch and about 20 um west of it, as two mirrored pairs whose pin edges face two 10 um
channels. RX, the compare and select logic and the write register sit in those channels.

5.2 Top
-------

The top has two rows of four slices, the north row mirrored about the x axis, with the
spine between them. The spine height follows from its east-west wires, as derived below.

=============================================  ==========
Item                                           Value
=============================================  ==========
Crossbar wires (8 sources x 80 bits)           640
Drain bus and handshakes                       150
Control, reset and test                        about 100
Horizontal tracks, M4 and M6 (48 and 64 nm)    36.5 per um
Usable share                                   one half
Spine height                                   890 / 18.2 = 49 um, 50 um
=============================================  ==========

Channels between slices are 10 um, within the limit of 12 um. A 4 um row strip along the
north and south edges holds the buffers of the 4,544 core port pins, which sit over each
slice's core edge. The die is then about 4 x 130.6 + 3 x 10 + 10 = 563 um wide and
2 x 81.7 + 50 + 8 = 221 um high. The L2 and AXI4-Lite ports, ``clk_axi`` and ``rst_axi_n`` are
on the east end of the spine, and ``clk_core``, ``rst_core_n`` and the test ports on the
west end.

Signals use M1 to M6 in the slice and M1 to M7 at the top. M8 and M9 carry power only.

6 Budgets
=========

6.1 Port budgets
----------------

The port budgets of the top are the specification's. The top registers every port except
the core ports, which are registered inside the slices behind a top buffer. The split
between the levels is given below.

============  ===========  ===================================  ============================
Port          Top budget   Split                                Slice budget outside
============  ===========  ===================================  ============================
core ports    470 ps       top buffer and wire within 40 ps     510 ps
L2 port       650 ps       registered in the last drain stage   not a slice port
AXI4-Lite     1,176 ps     registered, timed against clk_axi    not a slice port
spine ports   internal     registered on both sides             588 ps (half the period)
============  ===========  ===================================  ============================

6.2 Other budgets
-----------------

The remaining budgets that the plan holds to are listed below.

=========================================  ====================  ================================
Budget                                     Limit                 Plan
=========================================  ====================  ================================
Receive to bank write                      8 cycles              7
Slice to slice through the crossbar        6 cycles              4
Placed slack at SS at the first netlist    5% of 1.176 ns        at least -59 ps
Skew, core and each shift phase, flat      100 ps                section 3.3
Hold buffers                               under 8% of cell      under 4%: no phase crossing to
                                           area at each level    repair, banks clocked early
SLVT cells                                 at most 28%           LVT first, SLVT only on
                                                                 failing paths
Static IR drop at 1x load                  2.4% per rail         top 1.8%, slice 0.6%
=========================================  ====================  ================================

6.3 IR drop
-----------

The limit of 3% applies at 1.25 times each load. Static drop scales with current, so the
limit at the simulated load is 3% / 1.25 = 2.4%. The drops of the two levels add, so the
top takes 1.8% from bump to slice pin and the slice 0.6% from pin to cell. The functional
load is the sustained workload with banks at 3 mW each, and the shift load is the shift
simulation with banks at 0.2 mW each. Both are judged at the slow and the fast corner.

The first split, 2.0% at the top and 0.4% in the slice, was set before either grid existed.
With both grids built, the slice drops at most 0.41% (run 017, functional load at FF) and
the top at most 1.00% with the slices' power counted (run 018, functional load at SS), so
the split moved to 1.8% and 0.6%. The sum per rail stays 2.4%.

7 Power Grid
============

The slice grid has M1 and M2 followpins, M5 and M6 straps, and M7 straps that form the
slice's power pins. The M5 straps cross the banks' M4 pins. The top adds the same grid in
the spine and channels, and an M8 and M9 mesh over the whole die. The mesh is fed from a
50 um bump array with VDD and VSS in a checkerboard, so each rail has one bump per
5,000 um2, and each bump is modeled as source points on the M9 straps under its pad. The
lattice puts a VDD and a VSS bump over each column's banks. The notch keeps M8 and M9 for
the router.

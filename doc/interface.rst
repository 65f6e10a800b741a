=============================================
Sternway-RDU Interface Specification
=============================================

1 Function
==========

Sternway-RDU sums the FP32 partial outputs of a split-K matrix product from the 32 cores of
the NPU chiplet and writes the final sums to L2. Software sets a job through AXI4-Lite
registers, the cores stream their partial outputs into 32 core ports, and the result beats
leave through one L2 port. The order of every addition is fixed, so a job gives the same
bits every time it is run.

Each core port belongs to one of eight clusters of four cores. The slice of a cluster adds
the four cores' values of each element in a fixed tree. The cluster sum then crosses an 8x8
crossbar to the home slice of its word, which adds the eight cluster sums in cluster order 0
to 7 and drains the result.

2 Data Layout and Arithmetic
============================

2.1 Elements, words and beats
-----------------------------

An element is one FP32 value. A word holds two elements and a beat holds two words, as
listed in the table below.

============================  ==================================================
Item                          Definition
============================  ==================================================
Word address A                12 bits, 0 to 4,095
Word A                        elements 2A (lane 0) and 2A+1 (lane 1)
Beat A (A even)               words A and A+1, elements 2A to 2A+3
Beat data bits                element 2A in [31:0], 2A+1 in [63:32],
                              2A+2 in [95:64], 2A+3 in [127:96]
Granule                       eight words A to A+7 with A[2:0] = 0
Home slice of word A          A[5:3]
Bank of word A                A[1:0]
Row of word A                 {A[11:6], A[2]}
============================  ==================================================

2.2 Addition
------------

Every addition is an FP32 addition with the rules below. The reference model is
``model/rdu_ref.py``.

* Rounding is to nearest, ties to even.
* A subnormal input is taken as a zero of its own sign.
* A result whose exact value lies in the subnormal range becomes a zero with the sign of the
  exact result.
* An exact zero sum is +0.0, unless both operands are -0.0.
* Overflow gives an infinity of the result's sign.
* A NaN input, or the sum of two infinities of opposite sign, gives the quiet NaN
  0x7FC00000.

For each element the cluster sum is (c0 + c1) + (c2 + c3), where ck is the value from core k
of the cluster. The result is ((((((( -0.0 + s0) + s1) + s2) + s3) + s4) + s5) + s6) + s7,
where sk is the cluster sum of cluster k. Adding -0.0 leaves every value unchanged, so the
first step copies s0.

3 Ports
=======

3.1 Top level
-------------

The table below lists the ports of ``sternway_rdu``. Core port p belongs to cluster p/4.
Every input is sampled and every output is driven on the rising edge of its clock.

==================  =====  =====  ==========  ===============================================
Port                Dir    Width  Clock       Description
==================  =====  =====  ==========  ===============================================
clk_core            in     1      .           core clock, 850 MHz
rst_core_n          in     1      async       core-domain reset, active low
clk_axi             in     1      .           AXI4-Lite clock, 425 MHz, rising edges on every
                                              other rising edge of clk_core
rst_axi_n           in     1      async       AXI-domain reset, active low
core_valid          in     32     clk_core    port p offers a beat
core_ready          out    32     clk_core    port p accepts a beat
core_data           in     4096   clk_core    port p: core_data[128p+127:128p]
core_addr           in     384    clk_core    port p: word address A of the beat,
                                              core_addr[12p+11:12p]
l2_valid            out    1      clk_core    a result beat is offered
l2_ready            in     1      clk_core    L2 accepts the result beat
l2_data             out    128    clk_core    result beat, layout of section 2.1
l2_addr             out    32     clk_core    byte address L2_BASE + 8A
axi_awvalid         in     1      clk_axi     write address valid
axi_awready         out    1      clk_axi     write address ready
axi_awaddr          in     12     clk_axi     write byte address
axi_wvalid          in     1      clk_axi     write data valid
axi_wready          out    1      clk_axi     write data ready
axi_wdata           in     32     clk_axi     write data
axi_wstrb           in     4      clk_axi     byte strobes
axi_bvalid          out    1      clk_axi     write response valid
axi_bready          in     1      clk_axi     write response ready
axi_bresp           out    2      clk_axi     OKAY (00) or SLVERR (10)
axi_arvalid         in     1      clk_axi     read address valid
axi_arready         out    1      clk_axi     read address ready
axi_araddr          in     12     clk_axi     read byte address
axi_rvalid          out    1      clk_axi     read data valid
axi_rready          in     1      clk_axi     read data ready
axi_rdata           out    32     clk_axi     read data
axi_rresp           out    2      clk_axi     OKAY (00) or SLVERR (10)
axi_irq             out    1      clk_axi     interrupt, active high level
clk_test            in     1      .           test clock, 200 MHz
clk_test_q          in     1      .           test clock, 1.25 ns after clk_test
test_mode           in     1      static      1 in the scan modes
scan_en             in     1      clk_test    1 while scan chains shift
scan_in             in     8      clk_test    scan chain inputs
scan_out            out    8      clk_test    scan chain outputs, 0 while test_mode is 0
==================  =====  =====  ==========  ===============================================

The AXI4-Lite port has no AxPROT signals, since the registers have a single privilege level.

3.2 Handshakes
--------------

Every valid/ready pair follows the AXI rules. A transfer takes place on a rising edge at
which valid and ready are both high. Once valid is high, the sender holds valid and its data
until the transfer. The block never makes its valid depend on its ready. The exception is a
reset of the sender's own domain, which drops valid (section 6).

3.3 Slice partition
-------------------

The slice ``rdu_slice`` is hardened once and placed eight times. Its ports are internal to
the top and are listed here for integration of the hardened view.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
clk                 in     1      column clock
rst_n               in     1      reset from the top, synchronized in the slice
core_valid          in     4      core ports of the cluster
core_ready          out    4
core_data           in     512
core_addr           in     48
xbs_valid           out    1      send port toward the crossbar
xbs_ready           in     1
xbs_flit            out    80
xbr_valid           in     1      receive port from the crossbar
xbr_ready           out    1
xbr_flit            in     80
drn_valid           out    1      result beats toward the drain chain
drn_ready           in     1
drn_data            out    128
drn_addr            out    12     word address A of the result beat
ctl_start           in     1      one-cycle pulse at the start of a job
ctl_length          in     13     LENGTH, held from ctl_start to the end of the job
ctl_error           out    1      an address error was seen in this job
scan_en, test_mode  in     1      as at the top
scan_in             in     8
scan_out            out    8
==================  =====  =====  ===============================================

A crossbar flit has 80 bits, as listed below.

==========  ====================================================
Bits        Field
==========  ====================================================
[63:0]      data: lane 0 in [31:0], lane 1 in [63:32]
[75:64]     word address A
[77:76]     lane mask, bit 0 for lane 0 and bit 1 for lane 1
[78]        granule end: last flit of a granule from this cluster
[79]        job end: last flit of the job from this cluster
==========  ====================================================

4 Registers
===========

4.1 Register map
----------------

All registers are 32 bits wide, sit in the AXI domain and are listed below. Bits not listed
read as 0 and ignore writes. A write honours ``axi_wstrb`` byte by byte.

=======  ==========  ======  =============================================================
Offset   Name        Access  Fields
=======  ==========  ======  =============================================================
0x000    CTRL        RW      [0] START, write 1 to start a job, reads 0.
                             [1] IRQ_EN, enables ``axi_irq``. Reset 0.
0x004    STATUS      RO/W1C  [0] BUSY, a job has been accepted and has not ended.
                             [1] DONE, the last job ended with all beats accepted by L2.
                             [2] ERROR, the last job saw an address error.
                             [3] ABORTED (W1C), a core-domain reset ended a job.
                             [4] CORE_RESET, the core domain is in reset.
0x008    LENGTH      RW      [12:0] job length in words. Reset 0.
0x00C    L2_BASE     RW      [31:4] byte base address of the results in L2, [3:0] read 0.
                             Reset 0.
0x010    IRQ_STATUS  W1C     [0] DONE_EVENT, set when DONE rises.
0x014    INFO        RO      [1:0] LANES, [7:4] number of slices minus 1 (7).
=======  ==========  ======  =============================================================

An access to any other offset answers SLVERR. A read of it returns 0 and a write changes
nothing. ``axi_irq`` is IRQ_EN AND (DONE_EVENT OR ABORTED), and it changes on the same
clk_axi edge as those bits.

A write takes effect on the clk_axi edge after the later of its AW and W transfers, and it
is judged on the registers as they stood before that edge. A read returns the registers as
they stand after the edge of its AR transfer, so a read accepted after the last transfer of
a write returns the new value.

4.2 Starting a job
------------------

A write of 1 to START answers OKAY and starts a job only when all of the following hold.
Otherwise it answers SLVERR and changes nothing.

* BUSY is 0.
* CORE_RESET is 0.
* LENGTH is even and between 2 and 4,096.

An accepted START sets BUSY at once. The core domain copies LENGTH and L2_BASE in the same
transfer and uses only its copies until the job ends, so later writes to LENGTH or L2_BASE
affect only the next job. DONE and ERROR keep the outcome of the previous job until the core
domain takes the new job, and are then cleared.

4.3 Status sources
------------------

BUSY, DONE and ERROR are levels held by the core domain from one START to the next, and the
AXI domain shows them as it last sampled them. A job ends when L2 has accepted LENGTH/2
result beats. DONE then rises and BUSY falls on the same AXI edge. DONE_EVENT is set on
each rise of DONE as seen by the AXI domain, including the first sample after an AXI-domain
reset.

The largest number of clk_core cycles from each cause to its outcome in the registers is
listed below, with no other reset in between. A figure of n means that a read whose AR
transfer is on the nth clk_core edge after the cause, or on a later edge, returns the new
value. A START is counted from the edge on which it takes effect. For a reset input the nth
edge is edge n in the counting of section 6.3, where edge 1 is the first rising edge at
which the input has its new level.

=========================================  ==============================================  ======
Cause                                      Outcome                                         Cycles
=========================================  ==============================================  ======
START takes effect                         The core domain has taken the job, and DONE     4
                                           and ERROR read 0.
L2 accepts the last result beat of a job   DONE reads 1 and BUSY reads 0.                  4
rst_core_n falls                           CORE_RESET reads 1.                             6
rst_core_n rises                           CORE_RESET reads 0. Until then START answers    10
                                           SLVERR.
=========================================  ==============================================  ======

5 Operation
===========

5.1 Job
-------

After START each of the 32 core ports takes exactly LENGTH/2 beats, with word addresses 0,
2, 4 and so on in ascending order. ``core_ready[p]`` is low while no job is active and after
port p has taken its LENGTH/2 beats. The cores of a cluster may offer their beats at
different times. The slice waits for the same beat from all four ports before it adds them.

Result beat A goes to byte address L2_BASE + 8A, once for every even A below LENGTH. Beats of
different home slices reach L2 in any order, and the beats of one home slice reach it in
ascending order. A result beat can wait until every core port has delivered the rest of its
granule, so a core must not hold back a beat of a job until it receives a result of that
job.

5.2 Address errors
------------------

The slice expects beat addresses 0, 2, 4 and so on. A beat whose ``core_addr`` differs from
the expected address is applied at the expected address, and ERROR is set for the job. A
cluster whose four ports offer different addresses for the same beat is a case of this rule.
The job still completes, and DONE is set. ERROR can rise at any time after the beat with the
wrong address is transferred, and has risen at the latest when DONE rises.

5.3 Throughput and latency
--------------------------

A slice adds one beat of its cluster every 4/LANES cycles, so at LANES = 2 the unit accepts
16 elements per cycle in steady state. The eight clusters settle one granule apart, so the
first cluster-7 contributions of a job wait about 56 cycles longer than cluster 0's. The
latencies are listed below.

==============================================  ======  ===========
Path                                            Cycles  Limit
==============================================  ======  ===========
Crossbar receive register (RX) to bank write    7       8
Slice send register to the home slice's RX      4       6
==============================================  ======  ===========

5.4 Requests that meet
----------------------

The outcome of each case in which two requests meet on one address or resource is listed
below.

===================================================  ===========================================
Case                                                 Outcome
===================================================  ===========================================
Contributions of two clusters to the same word       Applied in cluster order 0 to 7. A later
                                                     cluster waits at the crossbar until the
                                                     home slice's turn reaches it.
Two contributions to one element closer than three   The later one waits in RX. At 3 to 6
cycles apart                                         cycles it takes the sum from the pipeline,
                                                     and at 7 or more from the bank.
Beats of different home slices toward L2             Order is free.
L2 holds l2_ready low                                Results wait in the drain FIFOs, then the
                                                     crossbar and the core ports stall. No beat
                                                     is lost or reordered within a slice.
START while BUSY is 1                                SLVERR, the running job continues.
START while CORE_RESET is 1                          SLVERR.
START on the AXI edge at which CORE_RESET rises      SLVERR. A START accepted on an earlier
                                                     edge whose job the core reset then ends
                                                     sets ABORTED.
START taking effect on the edge at which BUSY falls  SLVERR.
START with an invalid LENGTH                         SLVERR.
AXI read and write accepted on the same edge         The read returns the value from before
                                                     the write.
Clearing a W1C bit on the edge that sets it          The bit stays set.
===================================================  ===========================================

6 Resets
========

6.1 Domains
-----------

``rst_core_n`` resets the core domain, which holds the slices, the crossbar, the sequencer,
the drain chain and the job control. ``rst_axi_n`` resets the AXI domain, which holds the
registers of section 4. Either reset may be asserted at any time, alone or with the other.
Both clocks must run through either reset. Each reset is synchronized in its own domain on
both edges, so the logic behind a port enters and leaves reset on clock edges.

6.2 Minimum length
------------------

A reset input must stay low for at least the length given below.

==========  ======================  ==========================================================
Reset       Minimum low time        Reason
==========  ======================  ==========================================================
rst_core_n  8 clk_core cycles       two edges to be sampled, two to clear every slice behind
                                    its own synchronizer, and four so that the AXI domain
                                    samples CORE_RESET on at least one clk_axi edge
rst_axi_n   4 clk_axi cycles        two edges to be sampled and two to clear the registers
==========  ======================  ==========================================================

6.3 Core-domain reset alone
---------------------------

The handshake outputs of the core domain (``core_ready``, ``l2_valid`` and the internal
crossbar and drain handshakes) go idle one cycle before the state behind them is cleared,
and stay idle until that state leaves reset. Counting as edge 1 the first rising edge of
the port's clock at which the reset input is low, the outputs are idle from the edges
listed below. A transfer can complete on an earlier edge, since the logic behind the port
is not yet in reset.

============================================  ===========  =========
Outputs                                       Reset        Idle from
============================================  ===========  =========
l2_valid, crossbar and drain handshakes       rst_core_n   edge 4
core_ready                                    rst_core_n   edge 6
AXI ready and valid outputs                   rst_axi_n    edge 3
============================================  ===========  =========

A job in progress is lost. While the core domain is in reset, CORE_RESET reads 1, BUSY
reads 0 and START answers SLVERR. DONE and ERROR read 0 from edge 7, so on the clk_axi
edge at which CORE_RESET rises they can still show their values from before the reset.
When both domains are reset together, as at power-up, they read 0 once the AXI domain
leaves reset. ABORTED is set if BUSY was 1 when CORE_RESET rose.

A job whose last result beat L2 accepts on edge 1, 2 or 3 has every result in L2. On
edge 2 or 3, ABORTED is set and DONE_EVENT may be set as well. On edge 1, ABORTED,
DONE_EVENT or both are set.

The 32 core senders and the L2 receiver must be reset with ``rst_core_n`` and must drop any
beat that they hold. A beat held by a core across the reset would otherwise be taken as the
first beat of the next job and shift every later beat of that port.

6.4 AXI-domain reset alone
--------------------------

The AXI handshake outputs go idle, and CTRL, LENGTH, L2_BASE, ABORTED and IRQ_STATUS return
to their reset values. A job in progress continues from the core domain's copies of LENGTH
and L2_BASE. After the reset BUSY, DONE and ERROR show the core domain's levels again, so
a job that ends during or after the reset still shows DONE, and DONE_EVENT is set. The AXI
master must be reset with ``rst_axi_n`` and must drop any transfer that it has in progress.

6.5 Both resets
---------------

Both domains return to their reset state. No job is active after the resets end.

6.6 First access after a reset
------------------------------

A transfer offered in the first cycle after a reset input rises is served. Its ready rises
once the synchronized reset is released. Counting as edge 1 the first rising edge of clk_axi
at which rst_axi_n is high, the AXI ready outputs are first high at edge 4.

7 Test
======

In the scan modes ``test_mode`` is 1, the reset synchronizers are bypassed and every
register is clocked by one of four shift phases made from ``clk_test`` and ``clk_test_q``.
The phase of each column, the chains and the capture order are given in the chain and phase
definitions of the hand-off. The modes are listed below.

=========  =========  =======  ==========================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ==========================================
func       0          0        clk_core, clk_axi
shift      1          1        the four phases at 200 MHz
capture    1          0        the four phases at 200 MHz
=========  =========  =======  ==========================================

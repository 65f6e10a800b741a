=============================================
Sternway-RDU Design Review
=============================================

1 Findings
==========

The plan was reviewed against the requirements by reading concrete cases through it. Each
finding is listed below with its severity, the fix now in the plan and the test or run that
covers it. Bench runs are named by their ``+test=`` argument. No requirement was eased by a
fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At one lane the lane-1 flit of a word met the stall rule of the lane-0 flit, so a
       beat took 8 cycles, and the granule-end flag fired on both flits of word 7.
     - medium
     - The compare key is word address and lane, each lane is written through the bank
       write mask, and granule end marks only the last flit of a granule.
     - Pipeline model ``model/accumulate.m`` at both LANES values. Bench run ``workload``
       checks the beat time at the chosen LANES through the throughput figure.
   * - R2
     - An AXI reset stopped the AXI clock, and handshakes stayed live for a cycle after a
       reset was asserted, so a core beat was accepted and lost.
     - high
     - ``clk_axi`` comes from a port and runs through either reset. Each reset synchronizer
       forces its domain's handshake outputs idle one cycle before the state clears.
     - Bench run ``resets``: each reset alone and both, mid-traffic, at minimum length,
       first access after release.
   * - R3
     - An internal divider restarted at a random phase after an AXI reset, leaving 0 ps of
       the AXI budget inside.
     - high
     - ``clk_axi`` is an input from the chip's clock generator, with its edges on every
       other ``clk_core`` edge (integration notes).
     - Sign-off timing of the ``axi_`` ports against ``clk_axi``; the bench clock generator.
       Run 014's sign-off slack (in parts) meets setup and hold in the functional mode
       at every corner, the ``axi_`` ports included; in shift and capture at FF the
       ``axi_wdata`` and ``axi_wstrb`` inputs miss hold by up to 11.3 ps while ``clk_test``
       clocks the AXI registers. Run 018's whole sign-off run of the top meets the
       ``axi_`` ports' setup and hold in every mode and corner (the shift-mode hold repair
       took the AXI input misses out), but slack still misses elsewhere: hold by up to
       21.0 ps on a crossbar skid's scan path and setup by 12.5 ps on one drain clock gate
       enable in shift and capture. Run 021's routed top, judged before its ECO
       (``--only timing,logic``), meets setup in every mode at every corner, the
       ``axi_`` ports included, and misses hold by at most 8.5 ps, at no ``axi_`` port
       (one path, -0.6 ps in shift and capture at FF, starts at the AXI register
       ``l2_base[24]``). Run 025's whole recorded sign-off run of the top (SIGNOFF PASS)
       passes slack, 45 of 45 items, in every mode and corner, the ``axi_`` ports
       included (setup +12.2 ps, hold +4.3 ps): closed.
   * - R4
     - The AXI registers had no test clock, so they could not shift.
     - high
     - A fifth clock mux after the ``clk_axi`` port passes phase 0 in test modes.
     - Scan shift simulation through every chain and the per-phase skew script. Due in the
       first full pass, since the chains are stitched at layout. Closed by run 012: on the
       final top netlist all eight chains shift (longest 4,737 flops), and the worst shift
       phase skew through the hierarchy is 80.5 ps at SS.
   * - R5
     - An AXI reset alone during a job sent later results to address 0 and hung the job.
     - high
     - The core domain copies LENGTH and L2_BASE at START and uses only the copies.
     - Bench run ``resets``: AXI reset in mid-job, every result address and DONE checked.
   * - R6
     - A core reset alone left BUSY set and DONE never came, and a START during the reset
       was accepted.
     - medium
     - A core-in-reset level clears BUSY, sets ABORTED for a running job and makes START
       answer SLVERR.
     - Bench run ``resets``: core reset in mid-job, STATUS read and START written during it.
   * - R7
     - The top's IR share could not be met with the stated bump pitch at 2 W/mm2.
     - high
     - Split of 2.0% at the top and 0.4% in the slice, a VDD and a VSS bump over each
       column's banks, and M8/M9 straps sized from an IR estimate at the floorplan.
     - IR estimate of the top floorplan, then sign-off ``ir`` at both levels, both loads and
       both corners. Due in the first full pass for sign-off. Run 012: the top's sign-off
       ``ir`` passes at the default load and in all four variants (1.09% at SS, 0.74% at
       FF, both loads); the row stays open on the slice's functional load (run 009).
       Run 017: the slice's ``ir`` passes in its whole run (0.37% VDD, 0.33% VSS at TT)
       and in three of its four variants; it stays open on the functional load at FF
       (0.406% on VDD against 0.4%), and on a top built on that slice.
       Run 018 (the top on run 017's slice): the top's ``ir`` passes in the whole run
       and in the four variants (func SS 1.00%, func FF 0.84%, shift SS 0.39%, shift FF
       0.32%, each slice's power stated from its own runs; the whole run's ir counted the
       slices at 0 W, as the slice's GDS had been streamed again after its run). Run 019 puts the slice's
       worst buffer on a strap pair but is not routed to the end, so the row stays open.
       The split then moved to 1.8% at the top and 0.6% in the slice (plan, section 6.3),
       from the measured drops of both built grids; the sum per rail stays 2.4%. Run 020:
       the slice's four variants pass the 0.6% share (worst 0.406%, func FF), and run
       018's top variants pass the 1.8% share (worst 1.00%, func SS). Closed.
   * - R8
     - Read as seven registers after the macro's read register, the pipeline wrote the bank
       at edge 8, so a contribution seven cycles behind lost its predecessor's sum.
     - high
     - The plan gives the load edge of every register, with the bank write at edge 7 and
       forwards from RES, WR, H1 and H2 at distances 3 to 6.
     - Pipeline model ``model/accumulate.m``; bench run ``distances`` makes every distance
       from 1 to 7 occur; the latency monitors of ``tb/rdu_latency_tb.sv`` (``make
       ci-latency``) check at most 8 cycles from the receive port to the bank write on
       every run of the top bench (maximum 8, over 251,936 writes). The RTL has assertions
       on distances 1 and 2 only.
   * - R9
     - The slice outline sized from the synthesized area gave a final utilization of 56 to
       65%.
     - medium
     - The outline is sized from the expected final area and re-derived after the first
       synthesis.
     - ``scripts/check_floorplan.py`` on the placed layout: projected final utilization
       55.5% in the 50 to 58% window. Closed by run 009: the routed slice holds 4,344 um2
       of cells and routed with no marker.
   * - R10
     - Four banks north of the notch left two 1.8 um channels for 420 pin escapes.
     - medium
     - The bank block starts about 20 um west of the notch, with two 10 um channels.
     - Floorplan picture and ``scripts/check_floorplan.py`` (macro positions, orientation).
       Closed by run 009: banks at x = 75.87, 94.23, 102.60 and 120.96 um in mirrored
       pairs, and the slice routed with no marker and passed sign-off ``routing``.
   * - R11
     - The core pin count was 4,544, not 4,512.
     - low
     - Corrected in the plan.
     - Top floorplan pin count.

2 Second Review
===============

The cases below were found by a second reading of the plan. Each held for the plan as it
then stood and is closed as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After an AXI reset alone, BUSY read 0 while the core domain still ran a job, so
       software could start a second job on top of it, and a completion event that fell in
       the reset was lost.
     - high
     - BUSY, DONE and ERROR are levels held by the core domain from one START to the next.
       START answers SLVERR while BUSY is 1.
     - Bench run ``resets`` (AXI reset mid-job, then START) and ``axi``.
   * - S2
     - An asynchronously asserted reset was sampled mid-cycle by registers of the other
       domain and by the cores, which could disagree on a transfer.
     - high
     - Both edges of each reset are synchronized, and the handshake outputs go idle one
       cycle before the state behind them clears.
     - Bench run ``resets`` (assertion swept over every cycle of a START transfer); the
       sign-off ``crossings`` check on the final netlist, due in the first full pass.
   * - S3
     - Beats held by the cores across a core-domain reset entered the next job and shifted
       every later beat of that port.
     - medium
     - The interface specification requires the core senders to be reset with
       ``rst_core_n`` and to drop held beats.
     - Bench run ``resets``: the core drivers drop held beats at a core reset and the next
       job is checked exactly.

==========================================================
Run 014: Top With the Shorter Tree, ECO Routed
==========================================================

1 Changes
=========

Flow of commit abaf68d (the tree stage of b1148e6 and the ECO stage of abaf68d) on run
012's scan database and the same slice views (run 009). It ran in a build folder of its
own from the tree stage on.

* The tree stage as in ``013-top-tree.rst``: a root buffer beside each clock mux output,
  the latency balancer's delay chains ahead of the muxes taken out, clock wires buffered to
  80 um, and the columns balanced at the muxes' inputs.
* The ECO stage repairs slew and capacitance as well as setup and hold on the extracted
  wires, and then destroys the wires of every net and routes the whole design again from
  the global routes (30 iterations at most), in place of run 012's route of the touched
  nets, which stopped at DRT-1231 and then held 497 markers.

2 Result
========

The tool's own lines:

.. code-block:: text

   tree:          setup_wns_slow_ps 0.8, hold_wns_fast_ps 4.8, hold_area_pct 5.04
   global route:  setup_wns_slow_ps 12.2, hold_wns_fast_ps 5.0, hold_area_pct 5.41, no overflow
   [INFO DRT-0199]   Number of violations = 0.     (routing, 7 iterations, 3,528 s on 12 threads)
   [INFO FLW-0200] routed top: setup 34.6 ps, hold -24.9 ps
   [INFO FLW-0212] routed top: 82 slew and capacitance misses
   [INFO RSZ-0034] Found 53 slew violations.      [INFO RSZ-0038] Inserted 9 buffers in 44 nets.
   [INFO RSZ-0046] Found 355 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 339 hold buffers.
   [INFO FLW-0213] wires of 36360 nets destroyed; routing the whole design again
   [INFO DRT-0199]   Number of violations = 0.     (ECO route, whole design)
   [INFO FLW-0207] after the ECO: no routing markers

The ECO's repair took every hold miss of the functional mode within its margin (no
RSZ-0064, against run 012's -5.0 ps left at ``u_slice_6/core_valid[2]``), and its route of
the whole design came back to 0 markers; the stage took 68 minutes on twelve threads.

Final figures of the flow (``8_report.tcl``, one session per mode and corner, ps):

.. code-block:: text

   func SS     setup +33.3  hold  +8.2      func FF     setup +252.6  hold  +1.9
   shift SS    setup +26.3  hold +20.8      shift FF    setup +561.9  hold -11.7
   capture SS  setup +26.3  hold +19.9      capture FF  setup +561.9  hold -11.3

Against run 012 (func SS setup +9.8 ps, func FF hold -15.9 ps, capture FF hold -18.6 ps),
the functional mode now meets both setup and hold, with 24 ps more setup at SS.

3 Sign-off Runs
===============

The sign-off command ran on this database in parts, each with ``--only``, its own
``--out`` and ``-D top_build`` on this run's build folder, so none of them is a whole run.

* ``--only slack,electrical,sdc,constrained,exceptions,corners,parasitics``: slack is met
  in func at SS, TT and FF (setup and hold) and for setup in every mode; hold misses at FF
  in shift and capture by 11.3 ps on 142 endpoints, all AXI input ports (``axi_wdata``,
  ``axi_wstrb``) into ``u_axi_regs`` while ``clk_test`` clocks them. Electrical: 33 pins
  over the 0.32 ns slew limit at SS, worst 0.375 ns at ``_25647_/Y`` (63 and 0.444 ns in
  run 012). Corners and parasitics pass.
* ``--only size,placement,macros,grid,routing,antenna,lvs,structure,crossings,frozen,
  equiv,rtl,gatesim,power,ir,levels``: size, structure, crossings, placement, grid,
  macros, routing, lvs, power, ir and gatesim pass (24 of 24, with the bench of commit
  42b3875 that switches the RTL's assertions on once a core reset has acted); equiv and
  rtl stand on their 'tool:' rows; levels is open while the slice's run is OPEN. Its
  verdict line:

  .. code-block:: text

     SIGNOFF PARTIAL sternway_rdu (not signed off): 11 passed; open: equiv, rtl, levels;
     not applicable: frozen, antenna

  Power on the workload at TT is 287.1 mW, and the static drop 0.88% on VDD and 0.83% on
  VSS. The four IR variants were not run again on this database; the grid is that of run
  012.

4 Own Checks
============

``make own-checks`` on this run's final netlists and the slice of run 009, excerpts:

.. code-block:: text

   scan_shift_sim: PASS   top 8 chains, longest 4737, balance 0.25%
   func   SS     core      37677 registers  662.3  780.7 ps  skew 118.4
   func   FF     core      37677 registers  401.8  472.9 ps  skew  71.1
   shift  SS     phase 3    9009 registers  725.9  808.9 ps  skew  83.0   (worst phase)
   clock_skew: FAIL: func SS core: skew 118.4 ps over 100 ps
   vt_share: PASS (top 0.05%, limit 28%)
   hold_buffers: PASS (top 5.92%, limit under 8%)
   channels: PASS
   func     SS      setup   5.1   hold   8.2
   func     FF      hold   -6.7   u_slice_0/u_input.gen_port[3].u_skid.main_data[135]_reg/D
   shift    SS      setup -341.2  u_slice_4/u_drain.reserved[2]_reg/D
   shift    FF      hold  -14.8   u_slice_3/u_input.gen_port[0].u_skid.main_data[77]_reg/D

5 Diagnosis
===========

* The shorter tree gave the functional mode its hold: the routed database before the
  ECO had 34.6 ps of setup (8.9 ps in run 012), so hold repair took every miss of the
  functional mode within its margin, and sign-off's func hold passes at every corner.
* The core skew through the hierarchy grew from 93.7 to 118.4 ps at SS. Already at
  global route the tree stage's report showed a spread of 102.6 ps (top 0 up to 856.9 ps,
  top 3 down to 754.3 ps, the AXI registers 29.6 ps after column 3). Its cause inside the
  columns is not yet read; the tree stage balances the columns by their means alone,
  which leaves such spreads open. The skew is the next step of the tree.
* The test modes' hold misses are AXI input ports clocked by ``clk_test``; the flow and
  the ECO repair hold in the functional mode alone.

==========================================================
Run 012: Top Routed Clean, Final Database and GDS
==========================================================

1 Changes
=========

Commit 9f4ef23 against run 011 (commit 3a31aa5), on the same slice views (run 009):

* The M5 strap pairs of the top grid keep 1 um from the east and west die edges. In run
  011 the east-most pair stood 0.09 um from the edge, and the M4 pads of its M2 to M5 via
  stacks met the M4 port pins there.
* The ECO stage keeps the router's output and, when detailed routing stops on a pin without
  an access point (DRT-1231), destroys that pin's net and routes again.
* Hold repair was first offered HB3xp67 and HB4xp67 besides HB2xp67. It put HB4xp67 on
  paths that needed under 20 ps: the hold buffer area at the tree stage rose from 317 to
  382 um2 (8.16% of cell area, against 6.87%), and the run was stopped there and restarted
  with HB2xp67 alone.

2 Result
========

The tool's own lines:

.. code-block:: text

   placement:     wns_ps -8.1, tns_ps -13.6, hold_ps 47.3
   tree:          setup_wns_slow_ps 6.2, hold_wns_fast_ps 4.6, hold_area_pct 6.87
   global route:  setup_wns_slow_ps 10.3, hold_wns_fast_ps 0.9, hold_area_pct 7.78, no overflow
   [INFO DRT-0199]   Number of violations = 10317.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0200] routed top: setup 8.9 ps, hold -16.9 ps
   [INFO RSZ-0032] Inserted 398 hold buffers.     (ECO, WNS -16.9 to -5.0 ps, RSZ-0064 at u_slice_6/core_valid[2])
   [ERROR DRT-1231] Pin u_crossbar.u_dest_3.u_out_skid.main_data\[1\]_reg/SE does not have access point
   [INFO DRT-0199]   Number of violations = 497.    (retry, iterations 3 to 20)

The ECO's first route of 1,403 nets went from 727 to 498 markers in two iterations and
stopped at DRT-1231 on a scan-enable pin. The retry, with that pin's net routed again,
held 497 markers (486 metal spacing on M1 and M2, between the rails and clock nets) for
eighteen iterations, against none in the routed database. The ECO repair was then turned
off in ``7_eco.tcl``, so the stage passes the routed database on unchanged, and the final
database, DEF, netlist, SPEF and GDS are those of the routed top.

Final figures of the flow (``8_report.tcl``, one session per mode and corner, ps):

.. code-block:: text

   func SS     setup  +9.8  hold  -7.9      func FF     setup +244.7  hold -15.9
   shift SS    setup +36.9  hold +19.2      shift FF    setup +571.8  hold -36.8
   capture SS  setup +36.9  hold  +4.4      capture FF  setup +571.8  hold -18.6

The shift figure at FF leaves the registers behind clock gates unclocked (OpenSTA passes
no edge through a gate held enabled), which sign-off times; sign-off reads -18.6 ps there.

3 Sign-off Runs
===============

The sign-off command ran on this database in parts, each with ``--only`` and its own
``--out``, so none of them is a whole run:

* With ``-D top_build`` on a copy of the same routed database taken through
  ``8_final.tcl`` and the GDS stream outside make, ``--only
  logic,layout,lvs,timing,gatesim,levels``: size, placement, grid, macros, routing (0
  markers), lvs, parasitics, corners, power and ir pass. Slack: setup is met everywhere;
  hold misses by 15.9 ps at FF in func at ``u_slice_5/core_valid[2]``, by 18.6 ps at FF in
  shift and capture at ``u_slice_7/core_valid[2]``, and by 7.9 ps at SS and 6.6 ps at TT
  in func from ``scan_in[1]`` to an SI pin. Electrical: 63 pins over the 0.32 ns slew
  limit at SS (worst 0.444 ns). Gatesim: every test stops at 1 ns from a random start on
  an assertion of the slice RTL (``rdu_drain.sv:146``). Structure and crossings failed on
  unlisted constant outputs, the slices' ``drn_addr[0]`` and the two scan clocks; equiv
  and rtl on the restitched ``scan_in`` pins of four slices and the crossbar skids' bit 77.
  Clocks: one port register (``u_drain.u_l2_skid.main_valid_reg``) 59.9 ps from the mean
  arrival at SS against 58.8 ps, and 21 clock pins over the 60 ps clock slew at TT (worst
  95.2 ps at ``u_job_ctrl.error_settle[0]_reg/CLK``). Sdc, constrained and exceptions pass.
  Its verdict line:

  .. code-block:: text

     SIGNOFF FAIL sternway_rdu (not signed off): 10 passed; failed: gatesim, equiv, rtl,
     structure, crossings, routing, power, ir, clocks, electrical; open: slack, levels

  Routing, power and ir failed there only on rows of ``signoff/pending`` that no longer
  failed, which were then removed; their own items passed.
* On ``build/top``, after the configuration named the constant outputs, ``drn_addr[0]``
  and the scan clocks' fixed phase, ``--only structure,equiv,rtl,crossings``: structure
  and crossings pass. Equiv and rtl stopped there on an ``[[inserted]]`` entry that named
  the slices' ``scan_in`` pins, which are no top ports; the entry was taken back, so
  equiv and rtl stand as in the first part.
* ``--only drc`` on ``build/top``: pass, 3 of 3 items, in 3,833 s on four cores. The deck ran
  on 272 of the die's 1,357 windows, and 386,659 markers lie in 17 rules that stock blocks
  break too, which it does not judge (298,009 of them V7.M8.AUX.2, vias narrower than the
  M8 straps across them).
* The IR variants with ``--only power,ir``: functional load at SS 284.4 mW, drop 1.09%;
  at FF 292.0 mW, drop 0.74%; shift load at SS 276.4 mW, 1.09%; at FF 279.1 mW, 0.73%; all
  four pass against the top's 2.0% share.

4 Diagnosis
===========

* The M5 pairs' edge clearance removed all 22 markers of run 011: detailed routing reached
  0 markers in 55 minutes on twelve threads.
* Sign-off's hold misses, by endpoint: at FF in func, 172 endpoints, mostly the crossbar's
  input to midpoint skids of sources 0, 3 and 7 (reg to reg across columns, which the
  ECO's hold repair had reached) and the slices' ``core_valid``; at FF in shift and
  capture, 402 endpoints, all core inputs of the column 3 slices (``u_slice_3`` and
  ``u_slice_7``), while the tree stage balances the functional clocks alone; none involves
  an ``axi_`` port.
* ``core_valid`` has about 11 ps between its setup slack at SS (+10.3 ps) and its hold
  slack at FF (+0.9 ps) at global route. The port's budget counts from the mean register
  arrival, about 985 ps into the top's tree at SS, so the 5% derates on that tree take
  about 45 ps of setup and 26 ps of hold from every port path. Shorter top trees (the
  delay buffer chains ahead of the column muxes and on the register side) are the next
  step; hold buffers alone cannot close it.
* The top flow repairs the functional mode alone. Flat timing shows the bypassed reset in
  shift and capture (``rst_core_n`` through slice 7 and the top into slice 3, bounded to
  one phase step) at -274 ps.
* Hold buffers after global routing were 7.78% of cell area (4,978 cells). About 2,500 of
  the hold buffers of run 011 fed the slices' core inputs and about 1,300 fed SI pins,
  whose unconditional hold arc is timed in the functional mode too.
* The assertions of the slice RTL need a reset seen before they judge; that changes the
  slice's sources and so rebuilds both levels.

5 Own Checks
============

``make own-checks`` on ``build/top/8_final`` and the slice of run 009, excerpts:

.. code-block:: text

   scan_shift_sim: PASS   slice 8 chains, longest 505; top 8 chains, longest 4737, balance 0.25%
   func   SS     core      37677 registers  758.0  851.7 ps  skew 93.7
   func   FF     core      37677 registers  436.2  512.7 ps  skew 76.5
   shift  SS     phase 3    9009 registers  737.2  817.7 ps  skew 80.5   (worst phase)
   clock_skew: PASS
   vt_share: PASS (slice 0.49%, top 0.09%, limit 28%)
   hold_buffers: PASS (slice 5.23%, top 7.78%, limit under 8%)
   channels: PASS (slice utilization 53.4%, top channels at most 10.37 um)
   flat_timing: FAIL: func SS: setup slack -12.5 ps at u_slice_3/u_input.port_count[21]_reg/D
   flat_timing: FAIL: func SS: hold slack -17.7 ps at u_drain.u_merge_0.u_out_skid.main_data[66]_reg/SI
   flat_timing: FAIL: func FF: hold slack -25.1 ps at u_slice_5/u_input.port_count[34]_reg/D
   flat_timing: FAIL: shift SS: setup slack -274.0 ps at u_slice_3/u_drain.reserved[2]_reg/D
   flat_timing: FAIL: shift FF: hold slack -13.0 ps at u_slice_7/u_input.port_count[22]_reg/D

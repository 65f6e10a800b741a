=========================================================
Run 028: Top Last-Violation ECO on the Routed Database
=========================================================

Run 027's final top failed sign-off at two slack endpoints and three clock pins. This run
mends the threshold-voltage stage's loss of a swap, adds a last-violation ECO stage
(``flow/top/7_fix.tcl``) between that stage and the final database, and runs the top
again from the threshold-voltage stage on run 027's routed database (``7_eco.odb``,
commit e15c89f's flow). The slice is run 027's, unchanged.

1 Changes
=========

- Commit e10b6a6: ``7_vt.tcl`` swaps from the instance's master as it is at the swap.
  The path report gives each cell as it was before the step, so a later path through an
  instance that an earlier path had swapped took the report's master as the cell to go
  back to when its own guard failed, and undid the swap. That is how run 027's
  ``hold_func`` step lost its RVT swap of ``main_data[74]_reg``. Ports on a path are
  skipped before the pin lookup.
- Commit 6b629c0: the ``7_fix`` stage (section 3) and ``make ci-guards`` running the ECO
  path-report guard test on ``7_fix.tcl``'s copy of the reader too.

2 Threshold-Voltage Stage
=========================

On the same routed database, with the mend:

.. code-block:: text

   [INFO FLW-0280] setup_func: 6 swaps; func mode at slow: setup -3.9 ps, hold -14.9 ps
   [INFO FLW-0280] hold_func: 21 swaps; func mode at fast: setup 240.9 ps, hold -8.1 ps
   [INFO FLW-0280] hold_capture: 1 swaps; capture mode at fast: setup 607.7 ps, hold -8.1 ps
   [INFO FLW-0281] 7_vt.odb from 7_vt.hold_capture.odb, 33 swaps

Run 027's same step ended at hold -16.1 ps; the swap now stays (-16.1 to -8.1 ps).

3 Last-Violation ECO
====================

The stage's sessions on the threshold-voltage stage's database:

.. code-block:: text

   clock_slew     12 of 5,608 register and clock-gate clock pins over 54 ps at TT, worst 66.2 ps,
                  on two leaf nets: clknet_2_2_0_clk_column[2]_regs (4 pins, 54.8 to 66.2 ps)
                  and clknet_3_3_0_clk_column[3]_regs (8 pins, 58.0 to 58.6 ps)
   func           before: setup -4.0 ps (SS), hold -8.1 ps (FF)
                  clock_slew_driver_1 (4 sinks, at 313.0, 123.0 um) and
                  clock_slew_driver_2 (8 sinks, at 284.0, 108.0 um): copies of each net's
                  BUFx12 on the same input net
                  hold15150 taken out of core_valid[28] to u_slice_7/core_valid[0]
                  (needed 9.0 ps; func hold slack 35.7 ps, test modes 23.2 ps, early delay 17.1 ps)
                  after: setup +1.1 ps, hold -12.1 ps; hold repair: 5 buffers, hold +5.0 ps
   capture_fast   hold +3.7 to +5.0 ps, 35 hold buffers
   other modes    no repair needed (shift SS +28.6 ps, capture and scan_enable SS +18.9 ps,
                  shift FF +5.1 ps, scan_enable FF +5.0 ps)

The route step first kept the wires of every net it had not touched and routed the 85
touched nets alone. Three ways were tried on this database:

.. code-block:: text

   incremental global route  global_route -start_incremental in the route session, each touched
                             net's pin taken off and put back, -end_incremental:
                             FLW-0320, 85 nets have a pin outside their global routes
   keep every untouched wire 618 markers after the first detailed iteration (129 M1 and 407 M2
                             spacing), 539 after the second; DRT-1231 on
                             u_crossbar.u_source_4.u_input_skid.main_data[28]_reg/SI (an
                             untouched flop; no new cell within 4 um of it along its row and
                             1 um across) in the third; the retry
                             with that net's wire destroyed met 1,157 markers and was stopped
   the same, with the 170    982 markers after the first iteration; DRT-1231 on the same pin
   nets whose M1/M2 wires    in the third iteration; the retry met 1,156 markers at half of
                             its first iteration and was stopped
   pass within 0.2 um of a
   changed cell

The committed route step keeps the wires of the clock nets that the steps did not touch
and routes every signal net and every touched clock net again from the kept global
routes: 36,596 nets, 0 markers after seven iterations (9,989, 1,370, 1,092, 20, ..., 0),
3,706 s on twelve threads.

4 Final Database
================

The final database's timing (``8_report.tcl``, one session a mode and corner):

.. code-block:: text

   mode         setup SS   hold SS    setup FF   hold FF
   func         -19.3 ps   +18.4 ps   +244.1 ps  -13.1 ps
   capture      +88.3 ps   +18.4 ps   +614.8 ps  -13.1 ps
   shift        +88.3 ps   +28.8 ps   +614.8 ps  +3.4 ps
   scan_enable  +88.3 ps   +18.4 ps   +614.8 ps  -13.1 ps

The route of every signal net moved paths again by more than the stage's 5 ps margins:

- Setup -19.3 ps at SS, ``core_valid[28]`` to ``u_slice_7/core_valid[0]``. The func
  step took ``hold15150`` (LVT) out of this path, with 6.1 ps left over the 5 ps hold
  margin in the test modes by its guard. The capture_fast step then read the path under
  its margin and put a new hold buffer on it (``hold15183``, HB2xp67 RVT, 50.9 ps at SS).
  That step loads FF alone and sees no setup at SS, so nothing stopped a buffer that
  costs the functional setup.
- Hold -13.1 ps at FF in func, capture and scan_enable,
  ``u_crossbar.u_dest_7.u_out_skid.skid_data[74]_reg/QN`` through two RVT hold buffers
  to ``skid_valid_reg/SI`` of the same skid; three more endpoints miss by 8.0, 2.9 and
  1.8 ps. The func step's repair left these at +5.0 ps or more on the earlier wires.

The stage's earlier steps ran under ``make top`` with the stage's previous route step.
The committed route step then ran by hand, with the environment and thread count of the
make rule, on those steps' outputs, and the stage's content stamp was written by hand
with ``scripts/stamp.sh`` and the rule's arguments; ``make top`` then went on from the
final database. The earlier steps' code is the same in both contents of ``7_fix.tcl``, so
a clean build runs the same steps, but that was not run.

5 Sign-Off and Checks of the Top
================================

The whole ``signoff`` run on the final database with ``--record`` (sign-off 1.6d, 71
minutes beside the IR variants and the own checks):

.. code-block:: text

   OPEN  slack        55 of 60 items passed
           fail setup/func/SS: -0.019334 ns, core_valid[28] to u_slice_7/core_valid[0]; 1 of 16465 endpoints miss
           fail hold/func/FF: -0.013076 ns, u_crossbar.u_dest_7.u_out_skid.skid_data[74]_reg/QN to
                              u_crossbar.u_dest_7.u_out_skid.skid_valid_reg/SI; 4 of 16460 endpoints miss, by 0.02571 ns in all
           (and the same hold endpoint in shift, capture and scan_enable at FF)
   FAIL  clocks       38 of 39 items passed
           fail pending/slew/*: nothing fails under the pending row sternway_rdu:clocks:slew/*: remove the row
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sternway_rdu (not signed off): 27 passed; failed: clocks; open: slack

Every other check passes, hold at SS among them. The clock slew row is removed from
``signoff/pending``, and the slack rows now describe these endpoints; the clocks check was
not run again after the removal.

The timing summaries (``make reports``) give the crossings between ``clk_core`` and
``clk_axi`` as core to AXI +592.0 ps setup (SS) and +14.4 ps hold (FF), AXI to core
+698.4 ps and +14.7 ps, so the block tolerates 14.4 ps late and 14.7 ps early, within the
14 ps of the integration notes. The top's scan enable tree reads 4,005.9 ps of insertion
and 3,955.7 ps of spread at SS.

The four top IR variants read the same as in run 027 (func SS 1.023%, func FF 0.861%,
shift SS 0.287%, shift FF 0.243% on VDD; 267.9, 341.0, 74.8 and 95.3 mW) and pass.

The project's own checks (``make own-checks``):

.. code-block:: text

   scan_shift_sim   PASS   slice and top chains shift on the final netlists
   flat_timing      FAIL   func SS setup -43.3 ps at u_slice_7/u_input.port_count[10]_reg/D,
                           hold -13.1 ps at FF at the sign-off hold endpoint in every mode;
                           shift, capture and scan_enable setup +139.0 ps
   clock_skew       PASS   core 93.8 ps, shift phases at most 90.2 ps (limit 100 ps)
   vt_share         PASS   SLVT 0.04% (slice 0.17%)
   hold_buffers     PASS   6.67% of the top's cell area, 4,629.6 um2 (slice 5.27%)
   channels         PASS

The top's mutant draw has the same three survivors as run 027's. The third,
``mid_exp[0]`` stuck at 0 in the logic of ``exp_up2`` of a slice's final adder, cannot be
seen from any input: ``exp_up2`` is selected only when the far path's sum carries and its
rounding carries too, and with equal exponents the sum is 8 (Mb + Ms), at most 2^28 - 16,
whose top 24 bits are all ones only at that maximum, where the guard bit is 0; with unequal
exponents the sum stays below 2^27 + 2^26. This is an argument from the RTL; no proof tool
was run on it.

6 Not Run
=========

No second round of the last-violation ECO was run for the new endpoints. The route that
keeps every untouched wire was not made to work; why the router finds no access point on
``main_data[28]_reg/SI`` was not read. The clocks check was not run again after the
pending row was removed. No clean build ran the stage from its start with the committed
route step.

# Sternway-RDU

Sternway-RDU is the split-K reduction unit of a 32-core NPU chiplet. It adds the FP32
partial outputs of the 32 cores element by element, in a fixed order so that every result
is bit-reproducible, and writes the sums to L2. It is built in ASAP7 at 850 MHz as a top
level, `sternway_rdu`, holding eight copies of one hardened slice partition, `rdu_slice`,
with full scan on four staggered shift phases.

![Routed sternway_rdu](doc/images/sternway_rdu.png)

The picture shows the routed top of run 029, the last top layout that finished, which this
checkout does not build again (below): eight slices in two rows with the north row
mirrored, the router notches (blue) at the outer corners, and the top's own logic (green,
with its fill) in the spine between the rows and the channels. Below it is the slice of
run 027, with the notch at the south-east corner and the four banks north of it.

![Routed rdu_slice](doc/images/rdu_slice.png)

## Targets and results

**The design is not signed off.** No `make signoff` from a clean checkout has finished at
both levels. The last top layout that finished is run 029's (below); the top that make
builds from this checkout has not been laid out to the end, judged by sign-off or read by
all of the project's own checks.

Commit 5a81ca2 gives the input setup and hold arcs of the slice's timing views the top's
5% derate on the slice's own paths (`flow/slice/views.tcl`), which `write_timing_model`
leaves out, and takes the last-violation ECO's slice pin allowance out again. Run 033
([runs/033-derated-slice-views.rst](runs/033-derated-slice-views.rst)) runs
`make -j2 signoff` from a clean checkout of that commit on an empty `build/`. The slice
is built again, and its whole `signoff` run is **SIGNOFF PASS**. When this README was
written the top was in the route step of round 1 of the last-violation ECO. The flow's
timer now reads paths into the slices as flat timing does (-67.6 ps against -64.1 ps on
the same layout), but the layout does not meet them. Flat timing (scratch netlist and
SPEF, not a make stage) reads on the routed top before the ECOs func SS setup +12.2 ps,
hold at FF -11.7 ps in func and -18.0 ps in the test modes; after the timing ECO and the
threshold-voltage stage (`7_vt`) setup **-64.1 ps** at
`u_slice_7/u_input.port_count[43]_reg/D`, hold at FF -11.7 ps in func and -7.1 ps in
the test modes. Round 1's repair steps bring the flow's figures to setup -33.3 ps and
hold -9.4 ps. The hold buffers are 9.59% of the top's cell area after global route, over
the 8% limit (run 032: 5.55%).

The last top layout that finished is run 029's
([runs/029-top-second-fix-round.rst](runs/029-top-second-fix-round.rst)). Its round 1 of
the last-violation ECO (`7_fix.odb`) was made by the content of `flow/top/7_fix.tcl` at
commit 6b629c0 (run 028, with its route step run once by hand) and its round 2 (`7_fix2`)
by the content at commit 6d7699a; commits 7faaa63, 63e0579, ad72424, 9134f4c and 5a81ca2
changed that script since, and 5a81ca2 changed the slice's timing views, so this checkout
does not build that layout again. Run 029's final top passed the
`signoff` command (29 checks, the top rows of `runs/signoff.csv`) and failed the project's
flat timing check: func setup at SS -21.2 ps and test-mode hold at FF -2.1 ps are past the
figures listed before the two RTL repairs (-18.9 ps and -0.9 ps, run 025), and func hold
at FF reads -4.5 ps (-6.2 ps before). The top rows of the table below, the picture above and the figures
that the integration notes take from the final database (the `clk_axi` tolerance, the
crossing slacks and the scan enable tree) are of that layout, and stay open until a
layout that make builds replaces it.

Slice figures are from run 027 (flow of commit e15c89f), whose slack, IR and recorded
figures the slice sign-off runs of runs 031 to 033 read again, and top figures after placement from run 029
(flow of commit 6d7699a), unless a row names another.

The table gives each target with the latest measured figure, the run that made it and the
commit of its sources. Flow figures are at SS in functional mode unless stated. The runs
are recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, unit-wide | at least 950 permille of 16 per cycle | 987 permille (15,796 per 1,000 cycles) | bench `workload`, slice sign-off of run 027, 792b93d |
| Beat time per core port | 4/LANES cycles | 2.00 cycles at LANES = 2 and 4.00 at LANES = 1, all 32 ports (`make ci-lanes`) | 4c2d806 |
| Bench runs on RTL and netlists | all pass | slice: bench 15 of 15, gatesim 24 of 24 on the synthesized and final slice netlists; top: bench 18 of 18 on RTL, gatesim 24 of 24 on the synthesized and final top netlists | run 027, 792b93d; run 029, 6d7699a (top) |
| Coverage, slice | 90% lines and branches | 100% lines, 99.2% branches | run 027, 792b93d |
| Mutants, both levels | 85% of all, 70% of control | slice 96.7% and 100%; top 93.3% and 95% (three survivors, see below) | run 027, 792b93d (slice); run 029, 6d7699a (top) |
| Slice cells at first synthesis | nearest 24,000 | 29,316 at LANES 2 (18,557 at 1) | run 027; run 001 |
| Setup and hold, slice, every mode and corner | met | setup +38.5 ps (func SS), hold +6.9 ps (FF), sign-off, four modes | run 027, 792b93d |
| Scan enable, slice (`scan_enable` mode) | met with half the period outside, single cycle | setup +436.6 ps (SS), hold +6.9 ps (FF), sign-off; tree 1,931.6 ps insertion and 1,800.4 ps spread at SS (`make reports`) | run 027, 792b93d |
| Skew, slice | 100 ps through the hierarchy | 32.6 ps inside the slice at SS (flow); port skew 18.6 ps (sign-off) | run 027, 792b93d |
| Clock slew, slice | 60 ps at TT | 40.7 ps (sign-off clocks) | run 027, 792b93d |
| DRC, LVS, routing, electrical, slice | clean | pass, 0 router markers | run 027, 792b93d |
| IR drop, slice share | 0.6% at 1x load | func TT 0.373% (whole run); windowed variants: func SS 0.387% VDD, 0.346% VSS; func FF 0.430%, 0.378%; shift SS 0.105%, 0.091%; shift FF 0.115%, 0.097% | run 027, 792b93d and `signoff/ir`, 21e7600; the four variants read the same in run 031 (not run in run 032) |
| SLVT share, slice | at most 28% | 0.17% | run 027, flow figures |
| Hold buffers, slice | under 8% of cell area | 5.27% | run 027, flow figures |
| Scan chains, slice | 8, balanced within 5% | 504 to 505 flops, shift simulation passes on the final netlist | run 027 |
| Slice utilization of the L | 54% | 55.5% projected at placement, check passes | run 027 (`make slice-check`) |
| Placed WNS, top | at least -59 ps | +56.4 ps (run 027's views); +26.6 ps with the derated slice views | run 027; run 033, 5a81ca2 |
| Setup and hold, top, every mode and corner | met | sign-off slack: PASS, 60 of 60 items. Worst func setup +5.3 ps at SS (`core_valid[29]` to `u_slice_7`), worst hold +4.4 ps at FF in func (`u_crossbar.u_source_3.u_midpoint_skid.main_data[15]_reg`) and +4.7 ps in shift, capture and scan_enable; test-mode setup at SS +92.1 ps, hold at SS +18.9 ps, TT +10.1 ps | run 029, sign-off |
| Scan enable, top (`scan_enable` mode) | met, two dead cycles, one phase step outside | setup +3,429.3 ps at SS (`u_slice_3/scan_en`), hold +876.0 ps at FF (run 027, a timer session); tree 4,047.8 ps insertion, 3,997.6 ps spread at SS (run 029; 4,022.7 ps in run 027); the mode's sign-off slack passes (run 029) | runs 027 and 029, `make reports` |
| `clk_core` to `clk_axi` skew at the ports | stated in the integration notes | 14.2 ps late and 17.1 ps early tolerated (crossing slack: core to AXI +594.0 ps setup, +14.2 ps hold; AXI to core +694.7 ps, +17.1 ps), within the notes' 14 ps either way | run 029, `make reports` |
| Routing, top | 0 markers | 0 markers after the route (2,530 s on 12 threads, run 027), after the timing ECO's whole route (2,574 s, run 027) and after each round of the last-violation ECO's route of every signal net (3,706 s, run 028; 4,071 s, run 029); sign-off routing: PASS, 6 of 6 items | runs 027 to 029 |
| Slew, top | Liberty's 0.32 ns | sign-off electrical: PASS, 25 of 25 items | run 029 |
| Hold buffers, top | under 8% of cell area | 6.71% (310.8 of 4,631.8 um2; slice 5.27%), run 029's final top. Run 033 after global route (flow figure): 9.59% (457.3 of 4,767.6 um2): over the limit | run 029, `make check-hold-buffers`; run 033, `7_groute.metrics` |
| Skew through the hierarchy | 100 ps, core and each shift phase | core 93.0 ps, shift phases at most 89.5 ps: PASS | run 029, `make check-clock-skew` |
| SLVT share, top | at most 28% | 0.04% (slice 0.17%) | run 029, `make check-vt-share` |
| IR drop and power, top | 1.8% share at 1x load | windowed variants, each slice at its own variant's power: func SS 1.023% VDD, 0.957% VSS (267.9 mW); func FF 0.861%, 0.805% (341.0 mW); shift SS 0.287%, 0.267% (74.8 mW); shift FF 0.243%, 0.226% (95.3 mW): all pass; the whole run's power and ir (func at TT, 287.9 mW): pass | run 029, `signoff/ir`, 21e7600 |
| DRC and LVS, top | kit deck clean | drc: PASS, 3 of 3 items (windows sampled by the command); lvs: PASS, 7 of 7 | run 029, sign-off |
| Clocks, top | port registers near the mean arrival, clock slew | clocks: PASS, 38 of 38 items; clock pin slew at TT 50.0 ps at most (limit 60 ps; run 027 read 66.2 ps before the last-violation ECO gave two leaf nets a second driver) | run 029, sign-off |
| Scan chains, top | 8, shift through every chain | 8 chains, 4,722 to 4,734 flops; balance 0.25% (run 027's stitching); shift simulation passes on run 029's final netlist | runs 027 and 029 |
| Flat timing through the hierarchy | met | last finished layout (run 029): func SS setup -21.2 ps at `u_slice_3/u_input.port_count[32]_reg/D`, hold at FF -4.5 ps in func and -2.1 ps in the test modes: FAIL. Run 032 (rounds 1 and 2 of the last-violation ECO, outside make): setup -29.8 ps. Run 033 (views of 5a81ca2), outside make, not final layouts: routed top before the ECOs setup +12.2 ps, hold at FF -11.7 ps (func) and -18.0 ps (test modes); after `7_vt` setup -64.1 ps at `u_slice_7/u_input.port_count[43]_reg/D`, hold at FF -11.7 ps (func) and -7.1 ps (test modes): FAIL | run 029, `make check-flat-timing`; runs 032 and 033 |
| Whole sign-off run | SIGNOFF PASS at both levels, from one `make signoff` on a clean checkout | not met: no such run has finished. Slice: **SIGNOFF PASS** in runs 031, 032 and 033 from an empty `build/`; top: runs 032 and 033 did not reach sign-off, and run 029's **SIGNOFF PASS** (29 passed) is of a layout that this checkout does not build | run 033, 5a81ca2 (slice); run 029, 6d7699a (top) |
| Latencies, top bench | receive to bank write at most 8 cycles; slice to slice at most 6 without contention | 8 (252,944 writes); 4 (134,216 uncontended flits) | `make ci-latency` in CI, b3c2268 |

The IR figures use the kit's Liberty for the banks, which gives 4.7 mW a bank on the
workload and 1.2 mW in shift, above the plan's 3 mW and 0.2 mW, so they overstate the
banks' share. The limit at the simulated load is 2.4% per rail, split 1.8% at the top and
0.6% in the slice ([doc/plan.rst](doc/plan.rst), section 6.3).

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference and Murphi models
([model/](model/)), the RTL of both levels (LANES = 2), the self-checking testbench with
coverage and mutants in CI, the four-state reset check, and the slice from RTL to GDS,
views and a whole sign-off run (run 027, and again from an empty `build/` in runs 031 and 032).
The top is open (below).

Closed in run 027 ([runs/027-axi-reset-lanes-scan-enable.rst](runs/027-axi-reset-lanes-scan-enable.rst)):
- An AXI write whose transfers complete on edge 2 of an AXI reset is performed (commit
  ece3ef6). A START taken so was accepted and lost before; the bench's `reset_start` run
  fails on the earlier RTL and passes now.
- The top and every slice take one lane count, the define `RDU_LANES` (commit 4c2d806).
  A one-lane build took a beat every 2.00 cycles on each port before and takes one every
  4.00 now (`make ci-lanes`, in CI).
- The scan enable has a tester rule (two dead cycles around a change, integration notes
  section 5, chain definitions) and a `scan_enable` constraint mode at both levels,
  asserted by the bench. The slice meets it in sign-off, and at the top every scan enable
  path meets it (run 027: +3,429.3 ps setup at SS).
- The IR variants count their load over a window: the shift variants over 2,000 test
  periods after the chains are loaded, the functional ones over the 3,000 steady cycles.
  The four slice variants were run again and pass.
- The interface specification gives the write and read timing of the registers,
  `axi_irq` timing, START on the edge at which BUSY falls, STATUS during a core reset, a
  last result beat against a core reset, when ERROR rises, the edge at which AXI ready
  rises after a reset, results that wait for a granule, and a table of status latencies
  in `clk_core` cycles.

Mended in the flow in runs 028 and 029. Their results below are of run 029's layout, which
this checkout does not build again; on a layout that make builds they are not yet read.

Run 028 ([runs/028-top-last-violation-eco.rst](runs/028-top-last-violation-eco.rst)):
- The threshold-voltage stage keeps its swaps (commit e10b6a6): a later path through a
  swapped instance no longer takes the path report's old master as the cell to go back
  to. Run 027's RVT swap of `main_data[74]_reg` now stays (hold -16.1 to -8.1 ps).
- A last-violation ECO stage (`flow/top/7_fix.tcl`, commit 6b629c0) runs on the
  threshold-voltage stage's routed database. It gave the two leaf nets whose clock pins
  read over 54 ps at TT a second driver, and the top's clock pin slew passes in sign-off
  (run 027: 66.2 ps on 3 pins).

Run 029 ([runs/029-top-second-fix-round.rst](runs/029-top-second-fix-round.rst)):
- Top slack in sign-off: 60 of 60 items passed (run 028: setup -19.3 ps at SS on a core port
  path, hold -13.1 ps at FF at four scan inputs). The hold miss came from the clock: the
  input net of run 028's clock driver copy, once routed, delayed a sibling leaf by 18.6 ps
  at FF, where the repair sessions had timed that net on parasitics from before the copy.
  The setup miss came from the capture-mode hold repair at FF, which sees no setup at SS.
- The last-violation ECO runs in two rounds (`7_fix`, `7_fix2`), the second on parasitics
  extracted on the first round's wires (commits c336deb and 6d7699a). Each session times
  the nets whose pins earlier steps changed on the placement estimate
  (`flow/top/spef_current.py`); a `setup_vt` step gives hold buffers on paths that still
  miss setup a faster flavor where every mode keeps its hold margin; hold repair is
  followed by legalization and a new estimate, and an endpoint still under the margin gets
  a hold buffer in front of its pin.

Open, from run 029's final top database unless named:
- Sign-off of the design. No `make signoff` from a clean checkout has finished. Run 033
  (commit 5a81ca2) had not finished its top when this README was written (the status
  above gives the stage). A clean run takes an estimated 8 hours or more on the current
  build machine (run 032's stage times; run 033's first top route took 4,657 s against
  run 032's 2,885 s), most of it in the top's four detailed routes of the whole design
  and the top's sign-off run. The top that make builds from this checkout has no
  sign-off run, report or hand-off views.
- Flat timing (`make check-flat-timing`, the project's own check). Last finished layout
  (run 029): func SS setup -21.2 ps at `u_slice_3/u_input.port_count[32]_reg/D`, a core
  port path into a slice, and hold at FF -4.5 ps in func and -2.1 ps in the test modes at
  input skid registers inside the slices. Setup and test-mode hold are past the figures
  listed before the two RTL repairs (-18.9 ps and -0.9 ps, run 025); func hold is within
  its -6.2 ps. The cause of the setup gap was the slice's timing view, whose input checks
  left out the derate on the slice's own paths, so that sign-off read that path at
  +5.3 ps at the slice pins (run 030: view less flat slack 25.1 to 33.3 ps for setup, up
  to 11.5 and 12.7 ps for hold). Since 5a81ca2 the view's input checks carry the derate;
  on run 032's round 2 the top's timer with the new view reads -29.4 ps where flat timing
  reads -29.8 ps. Run 033's routed top before the ECOs reads setup +12.2 ps flat, and
  hold at FF -11.7 ps in func and -18.0 ps in the test modes and at SS -5.1 ps in func
  (`u_drain.u_merge_0.u_out_skid.main_data[92]_reg/SI`, a top register). After its timing
  ECO and `7_vt` it reads setup -64.1 ps on `core_valid[31]` into slice 7, a path with
  three hold cells (133.9 ps at SS) whose func hold at FF has 36.5 ps to spare (which
  mode's repair placed them was not read), and hold -11.7 ps at FF on `core_valid[18]`
  into slice 4. Slice 7's input registers are clocked 126.1 ps before the port budgets'
  reference at SS and slice 4's 68.3 ps after it at FF, which narrows the core ports'
  window into the slices from both sides. Its final layout has not been read by the
  check.
- Hold buffer area at the top: with the derated views the top sees the slices' input hold
  margins 8.3 to 12.2 ps higher at FF, and its hold repair after clock tree synthesis
  added 1,647 buffers in the test modes (run 032: 322). After global route the hold
  buffers are 9.59% of the top's cell area, over the 8% limit, and the ECO stages add
  more (run 033's timing ECO: 464 in func, 16 in capture at FF, with func hold still at
  -11.7 ps). Setup and hold room into the slices, and the hold buffer limit, are not yet
  met together on any make-built layout.
- The top's hand-off timing view (`flow/handoff/top_timing.tcl`) writes its input check
  arcs without the derate on the top's own paths, the same gap one level up; the
  integration notes say so.
- The last-violation ECO's route routes every signal net again: a detailed route that
  kept the untouched wires met hundreds of markers in its first iteration on a database
  that the router had finished clean, where `drt::check_drc` also reads 300 (run 029,
  section 1).
- The scan enable trees are chains of slew-repair buffers, 4,047.8 ps at the top and
  1,931.6 ps in the slice at SS, so the tester stops the clocks for two periods around a
  change. Balanced trees would allow one dead cycle; building them reruns both levels from
  placement.
- The top's shift IR load stands for a partial fill: the slices are simulated as their
  RTL, whose `scan_out` is tied to 0, and a bench that forces their pins fails the design
  check, so only the 937 flops of the column 0 top segments of 5,542 top scan flops carry
  the pattern; the others hold a constant while their clocks toggle.
- Earlier ECO rounds. Run 029's layout ran earlier contents of `flow/top/7_fix.tcl`,
  round 1 at commit 6b629c0 (its route step run once by hand, section 3 of run 028's
  record) and round 2 at commit 6d7699a; those commits hold them. The slice pin
  allowance that runs 030 to 032 used (commits 7faaa63, 63e0579, ad72424, 9134f4c) lies
  in `flow/retired/7_fix_slice_allowance.tcl`, outside the build and CI; it runs at
  commit 9134f4c. The hand-off views (`make handoff`) last built were run 029's (the
  manifest names commit 6d7699a with uncommitted document edits); the chain definitions
  in `handoff/` are unchanged by them.
- The latency monitors (`make ci-latency`) probe signals inside the slices' accumulators,
  so they run on the RTL only.
- The floorplan drop estimate (`scripts/ir_estimate.tcl`) compares with a 2.0% share in
  `flow/top/settings.tcl`, not the locked 1.8%; at 1.8% its VSS estimate (1.83%) would stop
  the flow, though sign-off's ir reads at most 1.023%.

The top's sign-off draws of runs 027 to 029 leave three mutant survivors. A bank clock inversion
only moves a read that no later cycle repeats on the same bank, and a drain slot select
(`~in_word[0]` stuck at 1 in `rdu_drain.sv`) only loads a beat register with the value it
already holds, so no test from the ports can see either. The third, also in run 025's
draw, is `mid_exp[0]` stuck at 0 in the logic of `exp_up2` of a slice's final adder
(`u_slice_1.u_tree.gen_lane[1].u_final`, `rtl/slice/rdu_fp32_add.sv`). `exp_up2` is
selected only when the far path's sum carries (`far_carry`) and its rounding carries too
(`round_carry`), and the two never hold together: with equal exponents `far_sum` is
8 (Mb + Ms), at most 2^28 - 16, so its top 24 bits are all ones only at that maximum,
where the guard bit is 0 and nothing rounds; with unequal exponents the aligned operand
is below 2^26 and the sum below 2^27 + 2^26. No input can select the mutated value, so
no test can see it. This is an argument from the RTL; no proof tool was run on it.

The slice RTL's assertions (`rdu_drain.sv`, `rdu_accum.sv`) assume that the
reset-state register reads high before any reset: from a random start they can fire
before the reset has acted. The top bench switches assertions off until then; a fix in
the RTL itself changes the slice's synthesized netlist (by 107 cells, as ABC maps it).

## Building

The tools are those installed on the build machine: the `signoff` sign-off command (the
project's sign-off; only its SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, coverage and mutants of both levels, slice flow through placement with its floorplan check and early sign-off, the top's early sign-off, the four-state reset check, the latency monitors, the one-lane and two-lane beat rate (`tb/run_lanes.sh`) and the ECO stages' report-reader guards (`tests/cases/eco_guard_fault.tcl` on `7_eco.tcl` and `7_fix.tcl`, `tests/cases/vt_guard_fault.tcl`) and the last-violation ECO's parasitic filter (`tests/cases/spef_current_fault.py`), side by side (about 15 minutes) |
| `make slice` | the slice from RTL to GDS and its views |
| `make top` | the top from RTL to GDS on the slice's views |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, the IR variants in `signoff/ir/`, the project's own scripts and the reports (an estimated 8 hours on the current build machine, run 032) |
| `make reports` | on the final databases: a timing summary for each level, mode and corner (SS, TT, FF: setup and hold WNS, TNS, missing endpoints, worst endpoints and paths; the scan enable tree in `scan_enable` mode; the `clk_core` and `clk_axi` crossings at the top in func mode) in `build/reports/`, with a table of them; and the worst drop and its place for each rail of each IR variant, as sign-off reports it |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, chain definitions) with a manifest |
| `make own-checks` | scan shift simulation, flat timing, skew, SLVT share, hold buffers, channels |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Make `build/` a link to a folder outside the checkout before a long run. Every stage keeps
its database in `build/` and is redone only when the content of its inputs changes.

# Sternway-RDU

Sternway-RDU is the split-K reduction unit of a 32-core NPU chiplet. It adds the FP32
partial outputs of the 32 cores element by element, in a fixed order so that every result
is bit-reproducible, and writes the sums to L2. It is built in ASAP7 at 850 MHz as a top
level, `sternway_rdu`, holding eight copies of one hardened slice partition, `rdu_slice`,
with full scan on four staggered shift phases.

![Routed sternway_rdu](doc/images/sternway_rdu.png)

The picture shows the routed top (run 018): eight slices in two rows with the north row
mirrored, the router notches (blue) at the outer corners, and the top's own logic (green,
with its fill) in the spine between the rows and the channels. It holds the slice of run
017, shown below with the notch at the south-east corner and the four banks north of it.

![Routed rdu_slice](doc/images/rdu_slice.png)

## Targets and results

The design is **not signed off**. The slice is: its whole `signoff` run on run 017
(commit 962cd43), repeated on its GDS as the flow now streams it, is **SIGNOFF PASS**
with 28 checks passed and none failed, and is recorded in `runs/signoff.csv`. Its four IR
variants pass the slice's 0.6% share (worst 0.406%, func FF).

The routed top of record is run 022's final database (flow of commit bb4a3f5 on run
021's routed top, on run 017's slice). Its whole `signoff run signoff/sternway_rdu.toml
--record` (sign-off 1.6d, run at commit 7ef83a6, recorded in `runs/signoff.csv`) is **SIGNOFF FAIL**: routing and drc fail on one M4 spacing defect (a router patch
of `net10259` 12 nm from a VSS grid via), and slack, electrical, clocks, equiv and rtl
are open (func setup -24.6 ps at SS, hold -6.3 ps at FF, 15 slew pins, port skew 66.1 ps
against 58.8 ps); 22 checks pass, levels, lvs, ir and power among them
([runs/022-top-eco-whole-route.rst](runs/022-top-eco-whole-route.rst), section 8). Run
018 was the last top before it judged by a whole run (SIGNOFF FAIL;
[runs/018-top-on-slice-017.rst](runs/018-top-on-slice-017.rst)); its IR variants, with
each slice's power from its own runs, pass the top's 1.8% share (worst 1.00%, func SS),
and no IR variant has been run on run 022.

Run 020 ([runs/020-top-column-segments.rst](runs/020-top-column-segments.rst)) took the
top through global route on the flow of commit 7d0b488. Keeping each column's clock
sinks in its own spine segment brought the tree stage's core spread to 66 to 73 ps, but
the global router could not clear the overflow that it caused, so the segments were left
out. With the skid clock gates placed in pairs and the late-register taps, the spread
at the tree stage is 100.4 ps at SS (run 018: 146.4 ps), and global route has no
overflow, setup +10.8 ps and hold +4.5 ps at FF.

Run 021 ([runs/021-top-routed-stepped-eco.rst](runs/021-top-routed-stepped-eco.rst))
routed that top to 0 markers (112 minutes on twelve threads). Judged before its ECO (a
trial final of the routed database, `signoff run --only timing,logic`, not recorded),
setup is met in every mode at every corner, and run 018's shift and capture setup miss
is gone; hold misses by 1.0 to 8.5 ps on 2 to 34 endpoints, and 22 pins are over the
slew limit. The stepped ECO repairs both on the extracted wires in the flow (func hold
+5.0 ps, 191 hold buffers, 22 slew and capacitance misses). Its route step stopped at
DRT-1231 in its third iteration, on a scan enable pin with nothing changed near it; the
retry that routes that pin's net again never ran in the first attempt (commit cd2f783
mends it), and the second attempt stopped on the same pin at the same point.

Run 022 ([runs/022-top-eco-whole-route.rst](runs/022-top-eco-whole-route.rst)) takes
that routed top through an ECO stage that no longer keeps any wire: the repair steps
repair below a 10 ps hold margin in every mode (1,008 hold buffers; 7.81% of the cell
area against the 8% cap), then every wire is destroyed and the whole design is routed
globally and in detail again. Its first route step used an incremental global route,
which in a fresh session left the 1,052 nets that the repair made without any global
route; the detailed route then ended without DRT-1231 but with those nets unrouted
(FLW-0203), and its database was not written. The step now routes the whole design
globally (every pin covered, no overflow) and writes its database before any such
error. The second route step routed the whole top to 0 markers in 142 minutes, so the
ECO stage now ends with a routed database, and its final database, netlist, SPEF and
GDS are built. But routing every wire again moved the repaired slack much further than
the margin allowed for: in the flow's timing of the final database, func setup is -24.6
ps at SS (an input path through two of the new hold buffers) and hold -5.2 to -6.3 ps
at FF in every mode, with 15 pins over the slew limit; its recorded sign-off run reads
the same misses (above).

The table gives each target with the latest measured figure, the run that made it and the
commit of its sources. Flow figures are at SS in functional mode unless stated. The runs
are recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, unit-wide | at least 950 permille of 16 per cycle | 987 permille (15,796 per 1,000 cycles) | bench `workload`, 627af95 |
| Bench runs on RTL and netlists | all pass | bench 15 of 15, gatesim 24 of 24 on the synthesized and final slice netlists | run 017, 962cd43 |
| Coverage, slice | 90% lines and branches | 100% lines, 99.2% branches | run 017, 962cd43 |
| Mutants, both levels | 85% of all, 70% of control | slice 96.7% and 100%; top 29 of 30 (96.7%) and 19 of 20 (95%), the bank clock inversion and a drain slot select left (unreachable from the ports, see below) | run 017; `--only mutants`, 38e5197 |
| Slice cells at first synthesis | nearest 24,000 | 29,316 at LANES 2 (18,557 at 1) | run 009; run 001 |
| Setup and hold, slice, every mode and corner | met | setup +38.2 ps (SS), hold +7.1 ps (FF), sign-off | run 017, 962cd43 |
| Skew, slice | 100 ps through the hierarchy | 32.5 ps inside the slice at SS (flow); port skew 18.6 ps (sign-off, limit 58.8) | run 017, 962cd43 |
| Clock slew, slice | 60 ps at TT | 38.5 ps (sign-off clocks; run 015: 75.2 ps, fixed in run 017) | run 017, 962cd43 |
| DRC, LVS, routing, electrical, slice | clean | pass, 0 router markers | run 017, 962cd43 |
| IR drop, slice share | 0.6% at 1x load | func TT 0.37% VDD, 0.33% VSS; func SS 0.367%, 0.329%; func FF 0.406%, 0.359%; shift SS 0.118%, 0.122%; shift FF 0.128%, 0.128% | run 017; `signoff/ir`, 21f4999 |
| SLVT share, slice | at most 28% | 0.17% | run 017, 962cd43, own check |
| Hold buffers, slice | under 8% of cell area | 5.26% | run 017, 962cd43, own check |
| Scan chains, slice | 8, balanced within 5% | 504 to 505 flops, shift simulation passes on the final netlist | run 017, 962cd43, own check |
| Slice utilization of the L | 54% | 55.5% projected at placement, check passes | run 009, 627af95 |
| Placed WNS, top | at least -59 ps | +68.5 ps | run 018, 48089f3 |
| Setup and hold, top, every mode and corner | met | run 022 final after its ECO (flow's timing, not sign-off): func setup -24.6 ps (SS), hold -6.3 ps func and capture, -5.2 ps shift (FF; open). Run 021 routed, before its ECO: setup met everywhere; hold func -6.1 ps (SS, 2 endpoints), -3.1 ps (TT, 12), -8.5 ps (FF, 34), shift and capture -1.0 ps (FF, 3); the ECO's repair reaches +5.0 ps in the flow, its route not finished (open). Run 018: hold -21.0 ps, setup -12.5 ps in shift and capture | run 022, bb4a3f5, `8_report.tcl`; run 021, 11da198 (trial final, sign-off `--only timing,logic`); run 018 |
| Routing, top | 0 markers | run 022: 0 markers after the ECO's whole route (flow); run 021: 0 markers after detailed route. Run 018: 0 markers, sign-off routing and lvs pass | run 022, bb4a3f5, flow; run 021, 11da198, flow; run 018, 48089f3 + ECO 8229c16 |
| Slew, top | Liberty's 0.32 ns | run 022 final (flow): 15 pins over at SS, worst 0.365 ns (open). Run 021 before its ECO: 22 pins over at SS, worst 0.369 ns (the ECO's func step repairs 22 misses, which did not hold after the whole route). Run 018: 4 pins, 0.357 ns | run 022, bb4a3f5, `8_report.tcl`; run 021, sign-off electrical (trial); run 018 |
| Hold buffers, top | under 8% of cell area | 7.81% on run 022's final database (run 018: 5.89%) | run 022, bb4a3f5, `make check-hold-buffers` |
| Skew through the hierarchy | 100 ps, core and each shift phase | run 022 final: core 111.1 ps at SS and 67.5 ps at FF (open), shift phases at most 83.3 ps. Run 021 routed (before its ECO): core 119.5 ps at SS and 73.1 ps at FF (open); shift phases at most 82.6 ps (run 018: core 154.7 ps, phase 3 128.1 ps); run 020's tree stage read 100.4 ps at SS | run 022, bb4a3f5, `make check-clock-skew`; run 021, 11da198, on the trial final |
| SLVT share, top | at most 28% | 0.01% on run 022's final database (run 018: 0.07%) | run 022, bb4a3f5, `make check-vt-share` |
| IR drop and power, top | 1.8% share at 1x load | with each slice's power from its own runs: func SS 1.00% (261.9 mW), func FF 0.84% (331.0 mW), shift SS 0.39% (100.7 mW), shift FF 0.32% (125.8 mW), func TT 0.89% (287.8 mW) | run 018, `signoff/ir` |
| DRC, top | kit deck clean | drc passes (272 of 1,357 windows, sampled by the command) | run 018, sign-off drc |
| Clocks, top | port registers near the mean arrival, clock slew | run 021 before its ECO: clock slew passes; 3 of 169 clk_core port registers away from the mean, worst 68.8 ps against 58.8 ps at SS (u_drain.u_l2_skid.main_valid_reg, early; open). Run 018: one clock pin at 63 ps against 60 ps | run 021, sign-off clocks (trial); run 018 |
| Scan chains, top | 8, shift through every chain | 8 chains, 4,725 to 4,737 flops, balance 0.25%, shift simulation passes on the final netlist | run 018, `make own-checks` |
| Flat timing through the hierarchy | met | run 021 before its ECO: func SS setup -7.5 ps (an input budget counted from a slice clocked late); hold -6.1 ps SS, -9.1 ps FF, -7.7 ps FF in shift and capture (repaired by the ECO in the flow); shift and capture SS setup -221.5 ps into column 2 on the reset path through a slice's reset-forced outputs (run 018: -163.7 ps; open) | run 021, 11da198, `make check-flat-timing` on the trial final |
| Latencies, top bench | receive to bank write at most 8 cycles; slice to slice at most 6 without contention | 8 (251,936 writes); 4 (133,694 uncontended flits) | `make ci-latency`, 38e5197 |
| Whole sign-off run | SIGNOFF PASS at both levels | slice PASS, recorded (run 017, GDS as streamed now); top: run 022's final database, recorded, SIGNOFF FAIL (fail routing, drc; open equiv, rtl, slack, clocks, electrical; 22 pass) | run 017, 21f4999; run 022, whole run at 7ef83a6 |

The IR figures use the kit's Liberty for the banks, which gives 4.7 mW a bank on the
workload and 1.8 mW in shift, above the plan's 3 mW and 0.2 mW, so they overstate the
banks' share. The limit at the simulated load is 2.4% per rail, split 1.8% at the top and
0.6% in the slice ([doc/plan.rst](doc/plan.rst), section 6.3).

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference and Murphi models
([model/](model/)), the RTL of both levels with LANES = 2, frozen at commit 3a1fc5b, the
self-checking testbench with coverage and mutants in CI, the four-state reset check, and
the slice from RTL to GDS, views and a recorded sign-off run.

Closed since run 011: the top's routing (0 markers), its final database, netlist, SPEF
and GDS, its sign-off placement, grid, macros, routing, drc, lvs, power and ir with
all four IR variants, the scan shift simulation of the final top netlist, the SLVT and
hold-buffer checks of the top, and review row R4.

Closed since run 014 (runs 015 to 019): the slice's static drop at TT, with every clock
driver of the slice's tree on an M5 strap pair and a buffer for each bank clock pin; the
slice's whole sign-off run, SIGNOFF PASS (run 017); the top flow's shift-mode hold repair
at FF, which took the placed top's shift-mode hold from -9.8 to +10.0 ps (run 016) and,
on run 017's slice, from -0.3 to +10.0 ps with 245 buffers (run 018); run 014's hold
misses of the AXI inputs in shift and capture, gone in run 018's sign-off; the top's
final database on run 017's slice and its whole sign-off run in every mode (run 018),
with the four IR variants and the project's own scripts on it.

Closed since run 012 (run 014): the functional mode's setup and hold at every corner in
sign-off, after a shorter top clock tree (the latency balancer's chains ahead of the
clock muxes taken out, a buffer on each mux output, clock wires buffered to 80 um); an
ECO stage that repairs slew, setup and hold on the extracted wires and routes the whole
design again to 0 markers; and the top's gate-level simulation (gatesim passes 24 of 24),
now that the top bench switches the RTL's assertions on once a core reset has acted.

Closed in run 020: the slice's record row and its IR variants at the 0.6% share (the
slice's func FF pending row is gone); the locked outline goals (slice 11,758 um2, top
134,718 um2); the latency checks of the top bench; three of the top's five mutant
survivors (the test-clock muxes and the distance-2 stall compare); and review row R7.

Closed in run 021: the top's detailed route on the tree of run 020 (0 markers); run
018's shift and capture setup miss (gone at its cause: +44.9 ps at SS on the routed
top); shift-phase skew through the hierarchy (at most 82.6 ps); the lane mask's part of
the rtl row; `make reports`, with the slice's timing summaries at SS, TT and FF in
every mode from run 017 (setup at least +38.2 ps, hold at least +7.1 ps) and the top's
from run 021's trial final (in runs/021).

Open, from run 021 (its routed top before the ECO) unless named:
- The routed, repaired top's whole sign-off run. Run 021's ECO route, which kept the
  untouched wires, stopped at DRT-1231 twice (runs/021, 4.1); run 022's ECO routes every
  net again instead (runs/022), to 0 markers. Its final database misses in the flow:
  func setup -24.6 ps at SS, hold -6.3 ps (func, capture) and -5.2 ps (shift) at FF, 15
  slew pins (runs/022, 5). A whole route after the repair loses the repair: the next
  step is a second repair round on the new wires followed by a route that keeps them.
  Its recorded whole sign-off run (runs/022, 8) reads the same misses and also fails
  routing and drc on one M4 spacing defect (a router patch of `net10259` 12 nm from a
  VSS grid via at (299.80, 106.94) um). Review row R3 stays open.
- Top hold before the ECO: -1.0 to -8.5 ps on 2 to 34 endpoints (func at every corner,
  shift and capture at FF); run 022's repair steps reach +10.0 ps in every mode in the
  flow on run 021's wires, but -5.2 to -6.3 ps at FF after its whole route.
- Top slew on 22 pins (0.369 ns against 0.32 ns), repaired by the ECO's func step in the
  flow. Their cause is read (runs/022, 2): INVx2 cells at crossbar destination 0 and 4
  output skid registers drive slice 0 and 4 inputs 229 to 347 um away with no buffer,
  since those skids are placed on the spine away from column 0.
- The core skew through the hierarchy: 119.5 ps at SS after routing (100.4 ps at the
  tree stage) against 100 ps; the shift phases pass (at most 82.6 ps). Sign-off's port
  skew reads the same spread: 3 of 169 clk_core port registers away from the mean arrival
  (68.8 ps against 58.8 ps); the clock slew passes.
- Flat timing: in shift and capture, the reset path through a slice's reset-forced drain
  outputs misses by 221.5 ps into column 2 (run 018: 163.7 ps; per-phase bound of commit
  78b6d68); func setup -7.5 ps on an input budget, from the core skew. Sign-off does not see the path, since the slice's timing view, written with
  test_mode low, has no arc for it.
- equiv and rtl ('tool:' rows, signoff 1.6d): the command cannot name the slice scan
  inputs that the top's scan stitching rewires; the rtl check also leaves 24
  destination-skid registers (home field bits) undecided, not yet read further.
- The flow's floorplan drop estimate (`scripts/ir_estimate.tcl`) still compares with the
  earlier 2.0% share in `flow/top/settings.tcl`; at the locked 1.8% its VSS estimate
  (1.83%) would stop the flow, though sign-off's ir read 1.00% on run 018. Changing the
  setting rebuilds every top stage, so it waits for the next full top run.
- The release run (`make signoff` from an empty build/), its record, and the top's
  hand-off from a final database of this flow.
The top's remaining mutant survivors are a bank clock inversion and a drain slot select:
the first only moves a read that no later cycle repeats on the same bank, and the second
only loads a beat register with the value it already holds, so no test from the ports
can see either.

The slice RTL's assertions (`rdu_drain.sv`, `rdu_accum.sv`) assume that the
reset-state register reads high before any reset: from a random start they can fire
before the reset has acted. The top bench switches assertions off until then; a fix in
the RTL itself changes the slice's synthesized netlist (by 107 cells, as ABC maps it), and
runs 015 and 017 rebuilt the slice from the frozen RTL without it.

## Building

The tools are those installed on the build machine: the `signoff` sign-off command (the
project's sign-off; only its SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, coverage and mutants of both levels, slice flow through placement with its floorplan check and early sign-off, the top's early sign-off, the four-state reset check and the latency monitors, side by side (about 10 minutes) |
| `make slice` | the slice from RTL to GDS and its views |
| `make top` | the top from RTL to GDS on the slice's views |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, the IR variants in `signoff/ir/`, the project's own scripts and the reports |
| `make reports` | on the final databases: a timing summary for each level, mode and corner (SS, TT, FF: setup and hold WNS, TNS, missing endpoints, worst endpoints and paths) in `build/reports/`, with a table of them; and the worst drop and its place for each rail of each IR variant, as sign-off reports it |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, chain definitions) with a manifest |
| `make own-checks` | scan shift simulation, flat timing, skew, SLVT share, hold buffers, channels |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Make `build/` a link to a folder outside the checkout before a long run. Every stage keeps
its database in `build/` and is redone only when the content of its inputs changes.

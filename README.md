# Sternway-RDU

Sternway-RDU is the split-K reduction unit of a 32-core NPU chiplet. It adds the FP32
partial outputs of the 32 cores element by element, in a fixed order so that every result
is bit-reproducible, and writes the sums to L2. It is built in ASAP7 at 850 MHz as a top
level, `sternway_rdu`, holding eight copies of one hardened slice partition, `rdu_slice`,
with full scan on four staggered shift phases.

![Routed sternway_rdu](doc/images/sternway_rdu.png)

The picture shows the routed top (run 014): eight slices in two rows with the north row
mirrored, the router notches (blue) at the outer corners, and the top's own logic (green,
with its fill) in the spine between the rows and the channels. It holds the slice of run
009. Below is the routed slice of run 017, with the notch at the south-east corner and
the four banks north of it.

![Routed rdu_slice](doc/images/rdu_slice.png)

## Targets and results

The design is **not signed off**. The slice is: its whole `signoff` run on run 017
(commit 962cd43) is **SIGNOFF PASS**, 28 checks passed and none failed, after its clock
drivers were put on the M5 strap pairs (static drop 0.37% / 0.33% at TT, against 0.52% /
0.58% in run 009). Of its four IR variants, func FF misses by 0.006 points (0.406% on VDD)
and stands in `signoff/pending`. The top on run 017's slice (run 018) was built from
synthesis through detailed routing (0 markers) into its ECO, whose whole-design route had
not finished at this commit; it has no final database and has not been through sign-off, so no top figure below comes from it except where run 018 is named. The top
flow now also repairs hold in shift mode and repairs slew to a margin in its ECO.
The top's latest database with sign-off figures is still run 014 (flow of commit abaf68d, on the slice
views of run 009): a shorter clock tree, an ECO that repairs on the extracted wires and
routes the whole design again, 0 router markers, and its final netlist, SPEF and GDS.
Every top figure below comes from it or an earlier run. Its sign-off checks ran in parts with `--only`, not as one whole run. On run 014 the
functional mode meets setup and hold at every corner; size, structure, crossings,
placement, grid, macros, routing, lvs, parasitics, corners, power, ir and gatesim pass;
hold in the test modes at FF, slew, equiv, rtl and levels miss (see the table).
[runs/014-top-tree-final.rst](runs/014-top-tree-final.rst) gives the details. The table
gives each target with the latest measured figure, the run that made it and the commit of
its sources. Flow figures are at SS in functional mode unless stated. The runs are
recorded in [runs/](runs/runs.rst), and every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, unit-wide | at least 950 permille of 16 per cycle | 987 permille (15,796 per 1,000 cycles) | bench `workload`, 627af95 |
| Bench runs on RTL and netlists | all pass | bench 15 of 15, gatesim 24 of 24 on the synthesized and final slice netlists | run 017, 962cd43 |
| Coverage, slice | 90% lines and branches | 100% lines, 99.2% branches | run 017, 962cd43 |
| Mutants, both levels | 85% of all, 70% of control | slice 96.7% and 100%; top pass in CI | run 017; CI, e907f6f |
| Slice cells at first synthesis | nearest 24,000 | 29,316 at LANES 2 (18,557 at 1) | run 009; run 001 |
| Setup and hold, slice, every mode and corner | met | setup +38.2 ps (SS), hold +7.1 ps (FF), sign-off | run 017, 962cd43 |
| Skew, slice | 100 ps through the hierarchy | 32.5 ps inside the slice at SS (flow); port skew 18.6 ps (sign-off, limit 58.8) | run 017, 962cd43 |
| Clock slew, slice | 60 ps at TT | 38.5 ps (sign-off clocks; run 015: 75.2 ps, fixed in run 017) | run 017, 962cd43 |
| DRC, LVS, routing, electrical, slice | clean | pass, 0 router markers | run 017, 962cd43 |
| IR drop, slice share | 0.4% at 1x load | func TT 0.37% VDD, 0.33% VSS; func SS 0.37%, 0.33%; func FF 0.41%, 0.36% (open); shift SS 0.12%, 0.12%; shift FF 0.13%, 0.13% | run 017; `signoff/ir`, 962cd43 |
| SLVT share, slice | at most 28% | 0.17% | run 017, 962cd43, own check |
| Hold buffers, slice | under 8% of cell area | 5.26% | run 017, 962cd43, own check |
| Scan chains, slice | 8, balanced within 5% | 504 to 505 flops, shift simulation passes on the final netlist | run 017, 962cd43, own check |
| Slice utilization of the L | 54% | 55.5% projected at placement, check passes | run 009, 627af95 |
| Placed WNS, top | at least -59 ps | -8.1 ps | run 012, 9f4ef23 (placement unchanged in run 014) |
| Setup and hold, top, every mode and corner | met | func met at SS, TT and FF (flow: setup +33.3 ps SS, hold +1.9 ps FF); setup met in every mode; hold -11.3 ps at FF in shift and capture on 142 AXI input endpoints (open) | run 014, abaf68d, sign-off slack |
| Routing, top | 0 markers | 0 markers after the ECO's route of the whole design; sign-off routing and lvs pass | run 014, abaf68d |
| Slew, top | Liberty's 0.32 ns | 33 pins over at SS, worst 0.375 ns (open; run 012: 63, 0.444 ns) | run 014, sign-off electrical |
| Hold buffers, top | under 8% of cell area | 5.92% on the final database (run 012: 7.78%); run 018: 5.33% at global route (flow) | run 014, abaf68d, `make own-checks`; run 018, 48089f3 |
| Skew through the hierarchy | 100 ps, core and each shift phase | core 118.4 ps at SS (open; run 012: 93.7 ps), core 71.1 ps at FF, worst shift phase 83.0 ps; run 018's tree stage: core 146.4 ps at SS (flow) | run 014, abaf68d, `make own-checks`; run 018, 48089f3 |
| SLVT share, top | at most 28% | 0.05% | run 014, `make own-checks` |
| IR drop and power, top | 2.0% share at 1x load | run 014 at TT: 287.1 mW, drop 0.88% VDD and 0.83% VSS; the four variants on run 012 (same grid): func SS 1.09% (284.4 mW), func FF 0.74%, shift SS 1.09%, shift FF 0.73%; power and ir pass | run 014, sign-off ir; run 012, `signoff/ir` |
| DRC, top | kit deck clean | drc passes (272 of 1,357 windows, sampled by the command) | run 012 |
| Clocks, top | port registers near the mean arrival, clock slew | 1 port register 1.1 ps over; 21 clock pins over 60 ps at TT (open) | run 012 |
| Scan chains, top | 8, shift through every chain | 8 chains, longest 4,737 flops, balance 0.25%, shift simulation passes on the final netlist | run 014, `make own-checks` |
| Flat timing through the hierarchy | met | func SS setup +5.1 ps and hold +8.2 ps; func FF hold -6.7 ps; shift and capture SS setup -341.2 ps at u_slice_4/u_drain.reserved[2]_reg/D (path not yet read; run 012's -274 ps was the bypassed reset) and FF hold -14.8 ps (open) | run 014, `make own-checks` |
| Whole sign-off run | SIGNOFF PASS at both levels | slice PASS; top in parts only on run 014 (not PASS); run 018's top not yet judged | run 017, 962cd43; run 014 |

The IR figures use the kit's Liberty for the banks, which gives 4.7 mW a bank on the
workload and 1.8 mW in shift, above the plan's 3 mW and 0.2 mW, so they overstate the
banks' share. The limit at the simulated load is 2.4% per rail, split 2.0% at the top and
0.4% in the slice ([doc/plan.rst](doc/plan.rst), section 6.3).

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

Closed since run 014 (runs 015 to 018): the slice's static drop at TT, with every clock
driver of the slice's tree on an M5 strap pair and a buffer for each bank clock pin; the
slice's whole sign-off run, SIGNOFF PASS (run 017); the top flow's shift-mode hold repair
at FF, which took the placed top's shift-mode hold from -9.8 to +10.0 ps (run 016) and,
on run 017's slice, from -0.3 to +10.0 ps with 245 buffers, for a hold buffer area of
5.33% at global route (run 018).

Closed since run 012 (run 014): the functional mode's setup and hold at every corner in
sign-off, after a shorter top clock tree (the latency balancer's chains ahead of the
clock muxes taken out, a buffer on each mux output, clock wires buffered to 80 um); an
ECO stage that repairs slew, setup and hold on the extracted wires and routes the whole
design again to 0 markers; and the top's gate-level simulation (gatesim passes 24 of 24),
now that the top bench switches the RTL's assertions on once a core reset has acted.

Open: the whole sign-off run of the top on run 017's slice (run 018, whose ECO had not finished), which
the levels check needs; a top built with the tree stage of commit 7bc0930, which feeds the
six registers that set the core spread from earlier tree nets (146.4 to 91.1 ps at SS in
the tree stage alone, on run 018's scan database; not yet routed), and with the ECO's
whole-design route back in place of the route of the touched nets, which in run 018
saved no time and stopped at DRT-1231 before its fallback routed the whole design
([runs/018-top-on-slice-017.rst](runs/018-top-on-slice-017.rst)); the slice's func FF IR variant (0.406% on VDD at a tree buffer with no strap pair
within reach, run 017); on run 014, the top's hold at FF in shift and capture on 142 AXI
input endpoints (-11.3 ps), which the flow repaired in the functional mode alone (the new
shift-mode stage is not yet measured on a final top); the top's slew on 33
pins (run 014); the core skew through the hierarchy, 118.4 ps at SS against 100 ps with
the shorter tree (93.7 ps in run 012; 146.4 ps in run 018's tree stage), set by outlying
registers, the latest about 87 um west of its column's tree root behind two wire-length
repair buffers (diagnosis in [runs/016-top-test-hold.rst](runs/016-top-test-hold.rst)
and [runs/018-top-on-slice-017.rst](runs/018-top-on-slice-017.rst)); flat timing in shift and capture (-341.2 ps setup,
-14.8 ps hold) and func FF hold (-6.7 ps); equiv and rtl, whose pending rows are marked
'tool:' (the command cannot name the slice scan inputs that the top's scan stitching
rewires, and reads the slice RTL's constant xbs_flit[77] against a free macro pin; the
scan shift simulation stands in for the first); the top's clocks check on run 014;
the 'tool:' rows, not tried again with the current command, since no final top netlist
on run 017's slice exists yet; review rows R3 and R7.
The mutant survivors at the top are the test-clock muxes (scan is stitched only at
layout), a bank clock inversion, the distance-2 stall compare (which the pipeline model
shows unreachable from the ports), a rounding bit and a drain slot select.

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
| `make ci` | bench, coverage and mutants of both levels, slice flow through placement with its floorplan check and early sign-off, the top's early sign-off, the four-state reset check, side by side (about 10 minutes) |
| `make slice` | the slice from RTL to GDS and its views |
| `make top` | the top from RTL to GDS on the slice's views |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, the IR variants in `signoff/ir/`, and the project's own scripts |
| `make own-checks` | scan shift simulation, flat timing, skew, SLVT share, hold buffers, channels |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Make `build/` a link to a folder outside the checkout before a long run. Every stage keeps
its database in `build/` and is redone only when the content of its inputs changes.

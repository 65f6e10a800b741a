# Sternway-RDU

Sternway-RDU is the split-K reduction unit of a 32-core NPU chiplet. It adds the FP32
partial outputs of the 32 cores element by element, in a fixed order so that every result
is bit-reproducible, and writes the sums to L2. It is built in ASAP7 at 850 MHz as a top
level, `sternway_rdu`, holding eight copies of one hardened slice partition, `rdu_slice`,
with full scan on four staggered shift phases.

![Placed sternway_rdu](doc/images/sternway_rdu.png)

The picture shows the placed top (run 003): eight slices in two rows with the north row
mirrored, the router notches (blue) at the outer corners, and the top's own logic (green)
in the spine between the rows.

## Targets and results

The design is **not signed off**. The slice has had one whole `signoff` run on its routed
database, with SIGNOFF FAIL (run 007), and the top has not been routed. The table gives
each target with the latest measured figure, the run that made it and the commit of its
sources. Flow figures are at SS in functional mode unless stated. The runs
are recorded in [runs/](runs/runs.rst), and every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, unit-wide | at least 950 permille of 16 per cycle | 987 permille (15,796 per 1,000 cycles) | bench `workload`, dbc9bbb |
| Bench runs on RTL | all pass | 12 of 12 | signoff `bench`, 5cd2943 |
| Mutants, both levels | 26 of 30, 14 of 20 control | pass, 6 survivors at the top | signoff `mutants`, 5cd2943 |
| Slice cells at first synthesis | nearest 24,000 | 29,320 at LANES 2 (18,557 at 1) | run 001, ee53d4d |
| Placed WNS, slice | at least -59 ps | +27.1 ps | run 002, ee53d4d |
| Placed WNS, top | at least -59 ps | -16.8 ps | run 003, 6d7b41c |
| Slice utilization of the L | 54% | 53.1% at global route | run 004, 5cd2943 |
| Channels between slices | at most 12 um | 10.37 um | run 003, 6d7b41c |
| Setup and hold, slice, every mode and corner | met | setup +10.8 ps, hold +6.8 ps, sign-off | run 007, 56549ae |
| Setup and hold, top | met | -75.4 ps, hold -25.1 ps at global route | run 005, 5cd2943 |
| Skew, slice | 100 ps through the hierarchy | 28.0 ps inside the slice, sign-off | run 007, 56549ae |
| Coverage, slice | 90% lines and branches | 100% lines, 99.2% branches | run 007, 56549ae |
| DRC, LVS, routing, slice | clean | pass, 0 router violations | run 007, 56549ae |
| IR drop, slice share | 0.4% at 1x load | 1.13% VDD, 1.31% VSS (open) | run 007, 56549ae |
| Skew, flat | 100 ps | 297 ps estimated, no parasitics (open) | run 005, 5cd2943 |
| SLVT share | at most 28% | 0.38% slice, 0.32% top | runs 004, 005 |
| Hold buffers | under 8% of cell area | 6.20% slice, 7.88% top | runs 004, 005 |
| IR drop, top share | 2.0% at 1x load | 1.75% VDD, 1.71% VSS, floorplan estimate | run 003, 6d7b41c |
| Scan chains | 8, balanced within 5% | 504 to 505 flops per slice chain | run 002, ee53d4d |
| Whole sign-off run | SIGNOFF PASS at both levels | slice FAIL (structure, electrical, sdc, ir, record), top not run | run 007 |

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference and Murphi models
([model/](model/)), the RTL of both levels with LANES = 2, the self-checking testbench
with mutants in CI, the four-state reset check, and both levels placed at full size.

Open: the slice's input buffers, its IR drop over the bank cluster and its recorded
figures; the top's detailed routing, setup and hold, GDS and whole sign-off run; the flat
skew through the hierarchy; the IR runs at both loads and corners; coverage in CI and the
RTL freeze. The mutant survivors at the top are
the test-clock muxes (scan is stitched only at layout), a bank clock inversion, the
distance-2 stall compare (which the pipeline model shows unreachable from the ports), a
rounding bit and a drain slot select.

## Building

The tools are those installed on the build machine: the `signoff` sign-off command (the
project's sign-off; only its SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench and mutants of both levels, slice flow through placement with its floorplan check and early sign-off, the top's early sign-off, the four-state reset check (about 15 minutes) |
| `make slice` | the slice from RTL to GDS and its views |
| `make top` | the top from RTL to GDS on the slice's views |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the project's own scripts |
| `make own-checks` | scan shift simulation, flat timing, skew, SLVT share, hold buffers, channels |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Make `build/` a link to a folder outside the checkout before a long run. Every stage keeps
its database in `build/` and is redone only when the content of its inputs changes.

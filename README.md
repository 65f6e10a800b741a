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

The design is **not signed off**. No level has been through a whole `signoff` run yet.
The table gives each target with the best measured figure, the run that made it and the
commit of the sources. Runs are recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, unit-wide | at least 950 permille of 16 per cycle | 987 permille (15,796 per 1,000 cycles) | bench `workload`, dbc9bbb |
| Bench runs on RTL | 12 pass | 12 of 12 | signoff `bench`, dbc9bbb |
| Mutants | 26 of 30, 14 of 20 control | pass, 6 survivors | signoff `mutants`, dbc9bbb |
| Slice cells at first synthesis | nearest 24,000 (LANES 1 or 2) | 29,320 at LANES 2, 18,557 at 1 | run 001, ee53d4d |
| Placed WNS at SS, slice | at least -59 ps | +27 ps | run 002 |
| Placed WNS at SS, top | at least -59 ps | open | run 003 |
| Slice utilization of the L | 54% | 48.8% placed, 54.8% projected | run 002 |
| Setup, hold, IR, DRC, LVS at both levels | sign-off | not run | |

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference and Murphi models
([model/](model/)), the RTL of both levels with LANES = 2, the self-checking testbench with
mutants, and the slice placed at full size.

Open: see the table above and `signoff/pending`.

## Building

The tools are the ones installed on the build machine: the `signoff` sign-off command
(the project's sign-off; only its SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package `rumur`,
which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench and mutants of both levels, slice flow through placement with its floorplan check and early sign-off, the top's early sign-off, the four-state reset check |
| `make slice` | the slice from RTL to its views |
| `make top` | the top through placement on the slice's views |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Make `build/` a link to a folder outside the checkout before a long run. Every stage keeps
its database in `build/` and is redone only when the content of its inputs changes.

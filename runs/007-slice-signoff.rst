==============================================
Run 007: First Whole Sign-off Run of the Slice
==============================================

1 Result
========

The slice was routed with no violation, streamed to GDS and put through a whole
``signoff`` run on the final database, with the slice configuration of commit 56549ae
except that its ``core_*`` budget still applied to the functional mode alone. The
verdict was SIGNOFF FAIL. The checks and their outcome are listed below.

=================================================  ========  ==============================
Checks                                             Outcome   Figures
=================================================  ========  ==============================
lock, design, bench, gatesim, equiv, rtl,          pass
crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, clocks,
constrained, exceptions, size
coverage                                           pass      lines 100%, branches 99.2%
mutants                                            pass      96.7% of all, 100% of control
slack                                              pass      setup +10.8 ps (func, SS),
                                                             hold +6.8 ps (FF)
structure                                          fail      3 constant outputs
electrical                                         fail      9 inputs without a buffer
sdc                                                fail      core budget in the test modes
ir                                                 fail      1.13% VDD, 1.31% VSS (0.4%)
record                                             error     no row in runs/signoff.csv
=================================================  ========  ==============================

Other figures of the run: clock skew 28.0 ps, clock latency 273 ps, clock slew 30.8 ps,
port skew 11.2 ps, power 33.8 mW (18.9 mW in the banks) on the workload, 33,610 cells
with 4,321 um2 of cell area, 140 mm of wire, and 12,310 markers of the classes that stock
blocks also show in the flow's DRC deck.

2 Diagnosis and Fixes
=====================

* The constant outputs are ``drn_addr[0]``, which is 0 because a result beat starts at an
  even word, and the lane mask ``xbs_flit[77:76]``, which is constant at two lanes. They
  are listed under ``[[allow]]`` with that reason.
* The core budget of 510 ps now applies in every mode, which the early runs of the
  slice show to pass ``sdc``.
* The ports ``core_valid[0..2]``, ``ctl_length[1..2]`` and four more drive logic directly.
  The placement stage must buffer every input, which needs a new run.
* The drop peaks at the bank clock buffers, over the bank cluster, where the M5 and M6
  straps alone feed 4.6 W/mm2. The grid there needs denser straps, which needs a new
  run.
* ``runs/signoff.csv`` is written by a whole run with ``--record``, which has not been
  made.

3 Not Checked
=============

The IR drop was judged at the functional load and the typical corner alone. The shift
load and the slow and fast corners were not run.

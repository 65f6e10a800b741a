=============================================
Run 005: Top Clock Tree and Global Route
=============================================

1 Cause
=======

The slices' registers sit 264 ps (SS) behind their clock pins, so a top tree balanced at
its own registers alone would clock the top's crossbar and drain stages well before the
slices' send and receive registers they talk to.

2 Fix
=====

The top tree (``flow/top/6_cts.tcl``) drives each slice clock pin early by the slice's
insertion delay, read from the slice's timing view, and balances the top registers of
each column and the AXI domain to the slices' registers. The chains were stitched first
(``flow/top/5_scan.tcl``), with the top's column segments ahead of each column's slices.

3 Result
========

The stage's own balance report gives the arrivals below at SS, in ps.

=====================  =====  ===============  ===============
Group                  Pins   Mean             Range
=====================  =====  ===============  ===============
Slice registers        8      892.8 to 914.5   881.0 to 918.8
Top column 0           941    928.1            892.5 to 943.0
Top column 1           1,571  905.1            895.5 to 929.2
Top column 2           1,571  923.0            893.7 to 945.8
Top column 3           1,322  924.4            865.8 to 944.5
AXI domain             153    930.3            929.4 to 933.0
=====================  =====  ===============  ===============

The report gives a core clock spread of 79.9 ps at SS and 57.0 ps at FF. The figures
after the tree and after global routing are below. Global routing left no overflow, with
M4 in the spine at 23.6% of its tracks.

=============================  ===========  ===============
Figure                         Clock tree   Global route
=============================  ===========  ===============
Setup WNS, SS (ps)             -70.8        -75.4
Setup TNS, SS (ps)             -194.0       -128.5
Hold WNS, FF (ps)              -23.0        -25.1
Cells                          31,271       32,268
Cell area (um2)                4,609        4,685
SLVT cells                     0.29%        0.32%
Hold buffers, share of area    6.45%        7.88%
Overflow                       .            0
=============================  ===========  ===============

4 Not Checked
=============

Setup and hold were not met at global route, and the hold buffers stand at 7.88% of the
area, close to the 8% limit. The flat skew through the hierarchy was estimated by
``scripts/clock_skew.py`` on the global-route database, without parasitics, at 297 ps at
SS, which disagrees with the stage's own spread of 79.9 ps and is over the 100 ps limit.
Detailed routing was started with these misses, to reach a first routed top.

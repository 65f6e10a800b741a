=============================================
Run 004: Slice Clock Tree and Global Route
=============================================

1 Cause
=======

The slice's four banks need 50 ps of input hold at every corner, and their pins all lie
on one edge. A tree that puts the banks on the same leaves as the flops would have left
every bank input to hold repair, which the plan budgets at under 4% of the cell area.

2 Fix
=====

The clock tree stage (``flow/slice/5_cts.tcl``) builds the register tree first and then
hangs each bank clock pin on the tap that brings it nearest its planned lead on the
register mean. Timing is then repaired with the slow and the fast corner loaded, SLVT
allowed only to the repair.

3 Result
========

The figures after the tree and after global routing, from the stages' metrics files, are
given below. Global routing left no overflow on any layer (M2 at 37.9% and M3 at 29.5%
of their tracks).

=============================  ===========  ===============
Figure                         Clock tree   Global route
=============================  ===========  ===============
Setup WNS, SS (ps)             +16.3        +6.3
Hold WNS, SS (ps)              +19.5        +21.2
Hold WNS, FF (ps)              +8.3         +7.8
Insertion delay, SS (ps)       294.5        302.9
Skew, SS / FF (ps)             30.1 / 23.6  31.4 / 23.0
Cells                          33,402       33,610
Cell area (um2)                4,305        4,321
SLVT cells                     0.01%        0.38%
Hold buffers, share of area    5.88%        6.20%
Overflow                       .            0
=============================  ===========  ===============

4 Not Checked
=============

The first detailed route ended with no violation, but the stage stopped at filler
placement, since the filler list named only RVT fillers and the rows also hold LVT cells
(``DPL-0050``). The database was not saved, and the route is being run again with
fillers of every flavor. No figure after detailed routing is recorded yet.

=============================================
Run 006: First Detailed Route of the Top
=============================================

1 Result
========

The global route of run 005 was routed in detail with four threads and stopped by hand
in the first optimization pass, since it was not going to converge in the time left. No
routed database was written. The router's own lines after the first pass were:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11466.
   [INFO DRT-0267] cpu time = 02:03:38, elapsed time = 00:32:18, memory = 12453.60 (MB)
   Completing 10% with 11466 violations.

The violations by kind on M2, M3 and M4 are listed below. M1 adds 357 spacing markers
at pin shapes.

================  ======  ======  ======
Kind              M2      M3      M4
================  ======  ======  ======
End-of-line       2,094   441     403
Recheck           1,959   1,262   356
Short             1,118   222     350
Metal spacing     334     477     411
================  ======  ======  ======

2 Cause
=======

M2 carries most of the markers. The top's own cells are packed at the 55% target density
in the narrow strips and channels, where M2 takes 19.8% of its tracks at global route
against 10% on M3, while the global router's model of M2 allowed far more local wiring
there than the detailed router could realize.

3 Next
======

Reserve more of M2 in the global router's model of the strips and channels, or lower the
placement density there, and judge the change at global route before routing in detail
again. Not checked: DRC after routing, routed timing, parasitics and the GDS.

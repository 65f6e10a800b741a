=============================================
Run 010: Top Trial Route on the Run 007 Slice
=============================================

1 Result
========

The top was built from synthesis to global route on the slice views of the run that
followed run 007 (slice clock tree of commit 9bbc94c, old grid), with the global-route
adjustments of commit afab4fe (M2 0.50, M3 0.35, the rest 0.25), and its global route was
then routed in detail on eight threads outside make. The tool's own lines:

.. code-block:: text

   placement:      wns_ps -227.5, tns_ps -1567.5, hold_ps 39.7 (u_slice_7 to scan_out[6])
   global route:   setup_wns_slow_ps -28.2, hold_wns_fast_ps 0.3, hold_area_pct 6.9
   M2 22.36%, M3 11.94%, M4 26.20%, M6 21.23% of tracks, no overflow
   [INFO DRT-0199]   Number of violations = 9984.      (iteration 0, run 006: 11,466)
   [INFO DRT-0199]   Number of violations = 46.        (iteration 33)
   [INFO FLW-0193] detailed routing: 0 violations
   [ERROR DPL-0050] No fillers found for SLVTN.

2 Diagnosis
===========

* Every failing path at placement and global route ran from ``u_slice_7`` in column 3 to
  ``scan_out`` on the west edge, the chains' return wire of the plan. It carries no
  functional data.
* With M2 and M3 held back in global routing, detailed routing started from fewer markers
  than run 006 and reached 0, but it spent 30 iterations on the last few dozen.
* Fill placement stopped at the first gap beside an SLVT cell, as the top filled with R
  fillers alone, and the stage saved nothing.

3 Fixes
=======

* ``scan_out`` is held low outside the test modes (commit 3a1fc5b), so the return wire has
  no functional path. This is the last RTL change before the freeze.
* Detailed routing stops at 30 iterations and saves its database; the ECO stage routes the
  nets at any remaining markers again (commit 627af95).
* The top fills with fillers of all three threshold voltages (commit 3a31aa5).

4 Not Checked
=============

The trial route was not extracted or timed, and no GDS was written.

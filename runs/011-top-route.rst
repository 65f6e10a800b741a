=================================================
Run 011: Top Routed on the Run 009 Slice Views
=================================================

1 Result
========

The top of commit 3a31aa5 was built on the slice views of run 009 and routed in detail on
twelve threads. The tool's own lines:

.. code-block:: text

   placement:     wns_ps -8.1, tns_ps -13.6, hold_ps 47.3
   global route:  setup_wns_slow_ps 10.5, hold_wns_fast_ps -4.2, hold_area_pct 8.08
   [INFO FLW-0193] detailed routing: 22 violations, left to the ECO stage
   [INFO FLW-0200] routed top: setup 14.6 ps, hold -13.2 ps
   [INFO RSZ-0032] Inserted 185 hold buffers.
   [ERROR DRT-1231] Pin u_drain.u_merge_2.u_out_skid.skid_data\[18\]_reg/SI does not have access point

2 Diagnosis
===========

* The 22 markers (11 metal spacing, 11 shorts) are all on M4 at x = 588.9 um, between VDD
  shapes of the grid at the east die edge and the M4 pins of the ``l2_`` and ``axi_``
  ports. The router cannot move either, so the port pins or the grid's edge must move at
  the floorplan.
* The ECO's detailed route stopped on a pin without an access point, a known stop of
  detailed routing on a routed database; the nets at such pins need their wires destroyed
  too before routing again.
* Hold at FF was -13.2 ps on the extracted wires before the ECO, and the top's hold buffers
  were already 8.08% of cell area at global route, over the 8% limit.

3 Not Checked
=============

No ECO database, final database, GDS or sign-off run of the top was made, and the flat
timing, skew and scan shift scripts were not run on a final top netlist.

==============================================
Run 030: Top Slice Pin Allowance, First Trial
==============================================

Run 029's final top signed off at the slice pins, but the project's flat timing check
failed on it further than before the two RTL repairs: func setup at SS -21.2 ps (run 025:
-18.9 ps), hold at FF -4.5 ps in func (-6.2 ps) and -2.1 ps in the test modes (-0.9 ps).
This run reads the gap between the two timings pin by pin, sets the last-violation ECO
stage (``flow/top/7_fix.tcl``) to repair toward flat timing, and tries the stage's first
round. The round did not finish, and nothing of this run was routed or signed off.

1 Gap Between the Slice View and Flat Timing
============================================

Timer sessions on run 029's final database, each with one corner and one mode: an
OpenROAD session on the slices' timing views listing the slack at every slice input pin,
and an OpenSTA session on both netlists with each slice copy's SPEF (as
``scripts/flat_timing.py`` reads them) listing the worst path through each slice input
pin. The gap at a pin is the view's slack there less the flat slack of that path. The
session scripts were kept outside the repository and were lost with the build machine;
the figures below are those that they printed.

.. code-block:: text

   check              pins compared    gap                       worst flat slack
   setup, func, SS    failing pins     25.1 to 33.3 ps           -21.2 ps at u_slice_3/core_valid[2]
                                       (median 30.9 ps)          (view +11.7 ps, gap 32.9 ps)
   hold, func, FF     every input      up to 11.5 ps             -4.5 ps at u_slice_2/core_data[300]
                                       (median 9.3 ps)           (view +5.4 ps, gap 9.9 ps)
   hold, capture, FF  every input      up to 12.7 ps             -2.1 ps at u_slice_7/core_data[280]
                                       (median 6.9 ps)           (view +6.3 ps, gap 8.4 ps)

The slice's timing view gives each input pin's setup and hold as a check arc on its clock
pin, and the top's timing derate does not act on check arcs: flat timing derates the
slice's own input paths by 5% late and its tree by 5% early, and so reads a path into a
slice worse than the view at the pin. The failing setup paths are the core port paths
``core_valid`` into the slices (``u_slice_7/core_valid[1]``: view +5.3 ps, flat -19.8
ps). Only 33 slice input pins had less than 88 ps of view setup slack.

A sweep over the hold allowance, raising each pin's view hold slack to the stage's margin
plus the allowance and taking the pin's gap off it, predicted:

.. code-block:: text

   hold allowance   worst flat hold, func   pins under it   worst flat hold, capture   pins under it
   4 ps             -2.0 ps                 300             +0.6 ps                    183

Each further picosecond added about 90 pins, against the 8% cap on hold buffer area.

2 Changes
=========

- Commit 7faaa63: every session of ``7_fix.tcl`` adds 28 ps of setup and 4 ps of hold to
  the mode SDC's clock uncertainty at the eight slice clock pins (``u_slice_*/clk``). The
  setup figure is the largest failing setup gap (33.3 ps) less the stage's setup margin;
  the hold figure is from the sweep above. The mode SDC's own uncertainty is read from
  the SDC text, and the session stops (FLW-0340) on an SDC without exactly one
  ``set_clock_uncertainty`` for setup and one for hold on all clocks; a ``tclsh`` test
  on ``constraints/sternway_rdu/views.sdc``, which has none, saw it stop. Sign-off and the
  other stages time the views without the allowance.
- Commit 63e0579, after the trial of section 3:

  - The func step lists the slice input pins whose setup slack at SS in its session
    (allowance included) is under the setup margin plus 60 ps, a hold buffer's delay at SS
    (``7_fix.setup_tight.tsv``, FLW-0343). Each test-mode step marks the input path of
    such a pin (its net and the nets back through single-input cells, up to eight levels)
    dont_touch for its repair alone, where the pin meets the hold margin less the hold
    allowance (FLW-0347), and the mend in front of hold endpoints skips those pins.
  - The ``setup_vt`` step estimates the parasitics again after its flavor swaps.

3 First Trial of Round 1
========================

``make build/top/8_final.odb`` at commit 7faaa63, on run 028's ``7_vt.odb`` (four threads a
session):

.. code-block:: text

   func           before: setup -32.0 ps (SS, allowance included: -4.0 ps at the view),
                  hold -8.1 ps (FF); 2 clock leaf nets given a second driver; 9 setup
                  endpoints read, no hold buffer taken out; 335 hold buffers added;
                  hold +3.1 ps left at u_slice_6/core_valid[2] and u_slice_1/core_valid[2]
   capture_fast   255 hold buffers (hold +0.7 to +5.0 ps)
   other modes    no repair needed
   setup_vt       before: setup -61.9 ps (SS): hold buffers of the capture_fast step on
                  core_valid paths into slice 7; 11 flavor swaps, then EST-0104
                  (inconsistent parasitics state) in the hold repair after them

Make stopped after 14.5 minutes. The capture-mode hold repair at FF sees no setup at SS,
and put hold buffers on input paths whose setup, with the allowance, was already short;
this led to the first change of commit 63e0579. The estimator stops a repair after an
edit that it did not make, here the flavor swaps; this led to the second.

A build of both rounds at commit 63e0579 was started on the same build machine. The
machine was replaced before its results were read, and nothing of it is recorded.

4 Not Run
=========

No round of the stage finished with the allowance, no route ran, and neither sign-off nor
the flat timing check ran on a layout of this run.

# ============================================================================
# views.sdc : rdu_slice abstract timing views for the top
# ============================================================================

# Only the clock, the test mode and the derate are set. Drive, load and
# margins belong to the top's own analysis, and a driving cell on the clock
# port would be counted into every arc of the view.
create_clock -name clk_core -period 1176 [get_ports clk]

# The views are for functional and scan timing, so test_mode is held low
# and the scan enable stays free.
set_case_analysis 0 [get_ports test_mode]

# The top's derate (constraints/sternway_rdu/func.sdc and test.sdc).
# write_timing_model writes every arc without it, and the top derates the
# view's delay arcs as it derates its own cells. The top does not derate
# check arcs, so views.tcl gives the setup and hold arcs of the input pins
# the margins of the slice's own paths timed with this derate, as flat
# timing of the top times them.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# views.sdc : rdu_slice abstract timing views for the top
# ============================================================================

# Only the clock and the test mode are set. Drive, load, margins and derates
# belong to the top's own analysis, and a driving cell on the clock port
# would be counted into every arc of the view.
create_clock -name clk_core -period 1176 [get_ports clk]

# The views are for functional and scan timing, so test_mode is held low
# and the scan enable stays free.
set_case_analysis 0 [get_ports test_mode]

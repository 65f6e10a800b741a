# ============================================================================
# views.sdc : sternway_rdu abstract timing views for the chip
# ============================================================================

# The clocks and the mode of func.sdc alone. Drive, load, margins and
# derates belong to the chip's analysis, and a driving cell on a clock port
# would be counted into every arc of the view.
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_axi  -period 2352 [get_ports clk_axi]

# Functional views: the column and AXI clock muxes pass the functional
# clocks, and the scan enable is low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

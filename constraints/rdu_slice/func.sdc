# ============================================================================
# func.sdc : rdu_slice functional mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
set slice_clock  clk_core
set slice_period 1176
create_clock -name $slice_clock -period $slice_period [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rdu_slice/environment.sdc
source constraints/rdu_slice/core.sdc
source constraints/rdu_slice/spine.sdc
source constraints/rdu_slice/reset.sdc

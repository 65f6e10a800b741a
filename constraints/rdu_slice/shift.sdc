# ============================================================================
# shift.sdc : rdu_slice scan shift mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# The slice sees one shift phase on its clock port.
set slice_clock  clk_test
set slice_period 5000
create_clock -name $slice_clock -period $slice_period [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/rdu_slice/environment.sdc
source constraints/rdu_slice/core.sdc
source constraints/rdu_slice/spine.sdc
source constraints/rdu_slice/reset.sdc

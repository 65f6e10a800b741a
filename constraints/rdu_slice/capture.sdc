# ============================================================================
# capture.sdc : rdu_slice scan capture mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Capture pulses come from the same shift phase as shift mode.
set slice_clock  clk_test
set slice_period 5000
create_clock -name $slice_clock -period $slice_period [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Capture holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rdu_slice/environment.sdc
source constraints/rdu_slice/core.sdc
source constraints/rdu_slice/spine.sdc
source constraints/rdu_slice/reset.sdc

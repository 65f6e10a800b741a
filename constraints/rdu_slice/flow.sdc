# ============================================================================
# flow.sdc : rdu_slice placement and repair, scan enable free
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

source constraints/rdu_slice/environment.sdc
source constraints/rdu_slice/core.sdc
source constraints/rdu_slice/spine.sdc
source constraints/rdu_slice/reset.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The scan enable is left free in the flow, so that repair buffers its tree
# and the shift paths get hold repair. The sign-off modes hold it constant.
set_input_delay {*}$outside -max [expr {0.5 * $slice_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The enable settles within one cycle of the 5 ns test clock, so its setup
# check spans four core periods. The hold check stays at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold  3 -from [get_ports scan_en]

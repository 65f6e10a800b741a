# ============================================================================
# scan_enable.sdc : rdu_slice scan enable between shift and capture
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
# Test mode bypasses the reset synchronizer. The scan enable is left free,
# so that its paths to the scan flops and clock gates are timed, together
# with the shift and the capture paths that it selects.
set_case_analysis 1 [get_ports test_mode]

source constraints/rdu_slice/environment.sdc
source constraints/rdu_slice/core.sdc
source constraints/rdu_slice/spine.sdc
source constraints/rdu_slice/reset.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The tester changes scan_en only in a test period without clock pulses, so
# a whole period lies between the change and the next edge of the slice's
# phase. Half of it is given outside, as for the spine ports.
set_input_delay {*}$outside -max [expr {0.5 * $slice_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

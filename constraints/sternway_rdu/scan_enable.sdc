# ============================================================================
# scan_enable.sdc : sternway_rdu scan enable between shift and capture
# ============================================================================

# The scan enable is left free, so that its paths to the scan flops, the
# clock gates and the slices are timed, together with the shift and the
# capture paths that it selects.
source constraints/sternway_rdu/test.sdc

# ---------------------------------------------------------------------------
# Scan enable (clk_test)
# ---------------------------------------------------------------------------
# The tester changes scan_en only in the first of two dead cycles, test
# periods in which neither test clock pulses, at most one phase step after
# the clk_test edge that it leaves out. The next edge of phase p then comes
# two periods and p phase steps after that edge, and the last came one
# period less p phase steps before it. The enable is given one phase step
# outside, and not the half period of the other test ports.
set_input_delay  {*}$test_clock -max $phase_step [get_ports scan_en]
set_input_delay  {*}$test_clock -min 0           [get_ports scan_en]

# Every phase leaves out its edges in both dead cycles, so the enable is
# captured by phase 0 one period and by phases 1 to 3 two periods later
# than the single-cycle check assumes. Hold stays at the edge of the
# single-cycle check, which for phase 0 is the left-out edge itself and for
# the others their edge of the period before. The bench asserts the rule
# (scan_enable_rule_clocks and scan_enable_rule_changes).
set late_phases [get_clocks {clk_test_q clk_test_n clk_test_q_n}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk_test]
set_multicycle_path -hold  1 -from [get_ports scan_en] -to [get_clocks clk_test]
set_multicycle_path -setup 3 -from [get_ports scan_en] -to $late_phases
set_multicycle_path -hold  2 -from [get_ports scan_en] -to $late_phases

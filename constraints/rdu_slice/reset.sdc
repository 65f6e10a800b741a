# ============================================================================
# reset.sdc : asynchronous reset and static test inputs
# ============================================================================

# The top's reset wire gets the same share of the period as a spine port.
set_input_delay {*}$outside -max [expr {0.5 * $slice_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asynchronous at the slice and enters through the reset
# synchronizer, so its paths are bounded to one period and carry no hold check.
set_max_delay -ignore_clock_latency $slice_period -from [get_ports rst_n]
# rst_n has no clock relation to clk, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]

# In test modes the synchronizer is bypassed, and rst_n forces the
# handshake outputs idle through logic alone. Such a path crosses the slice
# and takes both port budgets, so it is bounded to two periods.
set_max_delay -ignore_clock_latency [expr {2 * $slice_period}] \
  -from [get_ports rst_n] -to [all_outputs]

# test_mode is held by case analysis in every mode, so it has no timed path
# and takes no bound here.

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

# test_mode is held by case analysis in every mode, so it has no timed path
# and takes no bound here.

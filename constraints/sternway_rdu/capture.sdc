# ============================================================================
# capture.sdc : sternway_rdu scan capture mode, times in ps, loads in fF
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set test_period 5000
set phase_step  1250

create_clock -name clk_test   -period $test_period [get_ports clk_test]
create_clock -name clk_test_q -period $test_period \
  -waveform [list $phase_step [expr {$phase_step + $test_period / 2}]] [get_ports clk_test_q]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan capture: the column muxes pass the shift phases, and phases 2 and 3 are
# the inverted test clocks, so every column is timed on its own phase
# without a generated clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {l2_valid l2_data l2_addr}]

source /opt/signoff/sdc.tcl

set test_clock [at_mean_arrival clk_test]

# ---------------------------------------------------------------------------
# Scan ports (clk_test)
# ---------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in}]
set scan_outputs [get_ports {scan_out}]

set_input_delay  {*}$test_clock -max 0 $scan_inputs
set_input_delay  {*}$test_clock -min 0 $scan_inputs
set_output_delay {*}$test_clock -max 0 $scan_outputs
set_output_delay {*}$test_clock -min 0 $scan_outputs

# ---------------------------------------------------------------------------
# Functional ports (clk_test)
# ---------------------------------------------------------------------------
# The tester forces inputs and strobes outputs at the clk_test edge.
set functional_inputs [get_ports {
  core_valid core_data core_addr l2_ready
  axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb
  axi_bready  axi_arvalid axi_araddr axi_rready
}]
set functional_outputs [get_ports {
  core_ready l2_valid l2_data l2_addr
  axi_awready axi_wready axi_bvalid axi_bresp
  axi_arready axi_rvalid axi_rdata  axi_rresp axi_irq
}]

set_input_delay  {*}$test_clock -max 0 $functional_inputs
set_input_delay  {*}$test_clock -min 0 $functional_inputs
set_output_delay {*}$test_clock -max 0 $functional_outputs
set_output_delay {*}$test_clock -min 0 $functional_outputs

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
set_input_delay {*}$test_clock 0 [get_ports {rst_core_n rst_axi_n}]

# The reset synchronizers are bypassed in test modes, so each reset port
# reaches its registers directly. Its wire is bounded to one phase step, and
# hold has no meaning for a reset that the tester holds static.
set_max_delay $phase_step -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# Reset ports: no hold check on a static tester input, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

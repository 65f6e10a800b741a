# ============================================================================
# func.sdc : sternway_rdu functional mode, times in ps, loads in fF
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 1176
set axi_period  2352

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi rises at the ports on every other clk_core edge, so both clocks are
# declared from time zero and every crossing is timed as synchronous.
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: every column clock mux and the AXI clock mux pass the
# functional clocks, and the scan enables are low.
set_case_analysis 0 [get_ports test_mode]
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

# ---------------------------------------------------------------------------
# Core ports (clk_core)
# ---------------------------------------------------------------------------
set core_inputs  [get_ports {core_valid core_data core_addr}]
set core_outputs [get_ports {core_ready}]
set core_clock   [at_mean_arrival clk_core]

set_input_delay  {*}$core_clock -max 470 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 470 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ---------------------------------------------------------------------------
# L2 port (clk_core)
# ---------------------------------------------------------------------------
set l2_inputs  [get_ports {l2_ready}]
set l2_outputs [get_ports {l2_valid l2_data l2_addr}]

set_input_delay  {*}$core_clock -max 650 $l2_inputs
set_input_delay  {*}$core_clock -min 0   $l2_inputs
set_output_delay {*}$core_clock -max 650 $l2_outputs
set_output_delay {*}$core_clock -min 0   $l2_outputs

# ---------------------------------------------------------------------------
# AXI4-Lite port (clk_axi)
# ---------------------------------------------------------------------------
set axi_inputs [get_ports {
  axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb
  axi_bready  axi_arvalid axi_araddr axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp
  axi_arready axi_rvalid axi_rdata  axi_rresp axi_irq
}]
set axi_clock [at_mean_arrival clk_axi]

set_input_delay  {*}$axi_clock -max 1176 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1176 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# ---------------------------------------------------------------------------
# Scan ports (clk_core)
# ---------------------------------------------------------------------------
# The chains carry no data while scan_en is low, but their ports are still
# timed against the core clock. Half the core period is given outside, the
# scan port budget of the sign-off configuration for this mode.
set scan_inputs  [get_ports {scan_in}]
set scan_outputs [get_ports {scan_out}]
set scan_budget  [expr {$core_period / 2}]

set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0            $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0            $scan_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# The reset ports carry no outside delay and count from the clock source,
# not from the tree, so their bounds below hold the wire alone.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_axi  0 [get_ports rst_axi_n]

# rst_core_n is synchronized in the core domain, and each slice takes the
# synchronized reset. Its wire to the synchronizer is bounded to one core
# period, and a hold check on an asynchronous input has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n: no hold check on an asynchronous input, as above.
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n is synchronized in the AXI domain. Its wire is bounded to one
# AXI period, and a hold check on an asynchronous input has no meaning.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports rst_axi_n]
# rst_axi_n: no hold check on an asynchronous input, as above.
set_false_path -hold -from [get_ports rst_axi_n]

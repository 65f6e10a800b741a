# ============================================================================
# shift.sdc : sternway_rdu scan shift mode, times in ps, loads in fF
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set test_period 5000
set phase_step  1250

create_clock -name clk_test   -period $test_period [get_ports clk_test]
create_clock -name clk_test_q -period $test_period \
  -waveform [list $phase_step [expr {$phase_step + $test_period / 2}]] [get_ports clk_test_q]

# Phases 2 and 3 are the inverted test clocks, made by the two inverters of
# the test controller. Each gets a clock of its own there, so that every
# column is measured against its own tree when port budgets take the mean
# clock arrival, and not against the column on the other polarity.
create_generated_clock -name clk_test_n -source [get_ports clk_test] -invert -divide_by 1 \
  [get_pins u_test_ctrl.u_phase_2.u_inv/Y]
create_generated_clock -name clk_test_q_n -source [get_ports clk_test_q] -invert -divide_by 1 \
  [get_pins u_test_ctrl.u_phase_3.u_inv/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift: the column muxes pass the shift phases.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port is given half the test period outside, the budget that the
# sign-off configuration sets for the test modes.
set port_budget [expr {$test_period / 2}]

set test_clock [at_mean_arrival clk_test]

# ---------------------------------------------------------------------------
# Scan ports (clk_test)
# ---------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in}]
set scan_outputs [get_ports {scan_out}]

set_input_delay  {*}$test_clock -max $port_budget $scan_inputs
set_input_delay  {*}$test_clock -min 0            $scan_inputs
set_output_delay {*}$test_clock -max $port_budget $scan_outputs
set_output_delay {*}$test_clock -min 0            $scan_outputs

# ---------------------------------------------------------------------------
# L2 and AXI4-Lite ports (clk_test)
# ---------------------------------------------------------------------------
# Both sit in column 3 and the AXI domain, which run on phase 0.
set phase_0_inputs [get_ports {
  l2_ready
  axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb
  axi_bready  axi_arvalid axi_araddr axi_rready
}]
set phase_0_outputs [get_ports {
  l2_valid l2_data l2_addr
  axi_awready axi_wready axi_bvalid axi_bresp
  axi_arready axi_rvalid axi_rdata  axi_rresp axi_irq
}]

set_input_delay  {*}$test_clock -max $port_budget $phase_0_inputs
set_input_delay  {*}$test_clock -min 0            $phase_0_inputs
set_output_delay {*}$test_clock -max $port_budget $phase_0_outputs
set_output_delay {*}$test_clock -min 0            $phase_0_outputs

# ---------------------------------------------------------------------------
# Core ports (column phases)
# ---------------------------------------------------------------------------
# Each core port is forced and strobed on the phase of the column that it
# serves, so that half the test period is left inside for every column:
# cluster c sits in column c mod 4, which runs on phase 3 - (c mod 4).
set phase_clocks {clk_test clk_test_q clk_test_n clk_test_q_n}
for {set column 0} {$column < 4} {incr column} {
  set phase_clock [at_mean_arrival [lindex $phase_clocks [expr {3 - $column}]]]
  set inputs  {}
  set outputs {}
  foreach cluster [list $column [expr {$column + 4}]] {
    for {set port [expr {4 * $cluster}]} {$port < 4 * $cluster + 4} {incr port} {
      lappend inputs "core_valid\[$port\]"
      lappend outputs "core_ready\[$port\]"
      for {set bit [expr {128 * $port}]} {$bit < 128 * $port + 128} {incr bit} {
        lappend inputs "core_data\[$bit\]"
      }
      for {set bit [expr {12 * $port}]} {$bit < 12 * $port + 12} {incr bit} {
        lappend inputs "core_addr\[$bit\]"
      }
    }
  }
  set_input_delay  {*}$phase_clock -max $port_budget [get_ports $inputs]
  set_input_delay  {*}$phase_clock -min 0            [get_ports $inputs]
  set_output_delay {*}$phase_clock -max $port_budget [get_ports $outputs]
  set_output_delay {*}$phase_clock -min 0            [get_ports $outputs]
}

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
# The reset ports count from the clock source, not from the tree, so the
# bound below holds the wire alone.
set_input_delay -clock clk_test 0 [get_ports {rst_core_n rst_axi_n}]

# The reset synchronizers are bypassed in test modes, so each reset port
# reaches its registers directly, through the slices' reset-forced outputs
# too. The tester changes a reset port only with the clk_test edge that
# opens a test cycle (phase 0) and holds it static for the cycle, so hold
# has no meaning for it. A register on phase p first samples the change at
# that phase's edge, p x 1250 ps after the cycle opens; a register on phase
# 0 (column 3 and the AXI domain) samples it at the next cycle's opening
# edge, one test period later. Each reset wire is bounded to the time of
# the phase that clocks its register, counted from the clock sources. Run
# 018 showed a path from rst_core_n through u_slice_4's forced drain
# outputs into u_slice_0 (column 0, phase 3) of 1,625.9 ps at SS, which the
# first bound, one phase step for every register, did not allow.
foreach reset_phase {0 1 2 3} reset_clock $phase_clocks {
  set reset_bound [expr {$reset_phase == 0 ? $test_period : $reset_phase * $phase_step}]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] \
    -to [all_registers -data_pins -clock $reset_clock]
}
# Reset ports to outputs: the bypassed reset also forces the handshake
# outputs idle without a register, so that path is bounded to one test
# period, of which the output budget is spent outside.
set_max_delay $test_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] \
  -to [all_outputs]
# Reset ports: no hold check on a static tester input, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

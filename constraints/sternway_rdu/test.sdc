# ============================================================================
# test.sdc : sternway_rdu test-mode clocks and ports, times in ps, loads in fF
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
# Test mode: the column muxes pass the shift phases. The mode file sets
# the scan enable before it reads this file.
set_case_analysis 1 [get_ports test_mode]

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
# opens a shift cycle (scan_en high), never in a capture cycle, and holds
# it static until its next change, so hold has no meaning for it. In a
# shift cycle every flop of a chain takes its scan input and the clock
# gates are held open by their test enable, so no edge of that cycle
# samples the change through a functional path into a chain. The first
# edge that does is the capture cycle's: at least one test period after the change,
# which came at the latest with the opening edge of the last shift cycle
# (phase 0 of the capture cycle one period later, phase p p x 1250 ps
# after that). Each reset wire, through the slices' reset-forced outputs
# too, is therefore bounded to one test period, counted from the clock
# sources. The earlier bound, the time of the register's own phase within
# the cycle of the change, assumed a change in the capture cycle itself,
# which the tester does not make: run 025's flat timing read 1,524.6 ps at
# SS from rst_core_n through a slice's forced drain outputs into column 2
# (phase 1, 1,250 ps), a path that the slice's timing view, written with
# test_mode low, does not carry, so only the flat check times it.
foreach reset_clock $phase_clocks {
  set_max_delay $test_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] \
    -to [all_registers -data_pins -clock $reset_clock]
}
# Reset ports to outputs: the bypassed reset also forces the handshake
# outputs idle without a register, so that path is bounded to one test
# period, of which the output budget is spent outside.
set_max_delay $test_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] \
  -to [all_outputs]
# Reset ports: no hold check on a static tester input, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

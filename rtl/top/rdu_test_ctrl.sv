// ============================================================================
// rdu_test_ctrl.sv : shift phases and column clock selection
// ============================================================================

module rdu_test_ctrl (
  input  logic       clk_core,
  input  logic       clk_axi,
  input  logic       clk_test,
  input  logic       clk_test_q,
  input  logic       test_mode,
  output logic [3:0] clk_column,
  output logic       clk_axi_domain
);

  // Shift phases
  // Phases 0 and 1 are the test clock ports themselves.
  logic phase_2;
  logic phase_3;

  rdu_clock_inv u_phase_2 (
    .clk_in  (clk_test),
    .clk_out (phase_2)
  );

  rdu_clock_inv u_phase_3 (
    .clk_in  (clk_test_q),
    .clk_out (phase_3)
  );

  // Column clocks, column k on phase 3-k
  rdu_clock_mux u_column_mux_0 (
    .clk_func (clk_core),
    .clk_test (phase_3),
    .select   (test_mode),
    .clk_out  (clk_column[0])
  );

  rdu_clock_mux u_column_mux_1 (
    .clk_func (clk_core),
    .clk_test (phase_2),
    .select   (test_mode),
    .clk_out  (clk_column[1])
  );

  rdu_clock_mux u_column_mux_2 (
    .clk_func (clk_core),
    .clk_test (clk_test_q),
    .select   (test_mode),
    .clk_out  (clk_column[2])
  );

  rdu_clock_mux u_column_mux_3 (
    .clk_func (clk_core),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (clk_column[3])
  );

  // AXI domain clock on phase 0
  rdu_clock_mux u_axi_mux (
    .clk_func (clk_axi),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (clk_axi_domain)
  );

endmodule

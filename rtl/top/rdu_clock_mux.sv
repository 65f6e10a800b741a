// ============================================================================
// rdu_clock_mux.sv : static two-input clock mux on kit cells
// ============================================================================

module rdu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // Clock constraints refer to u_mux/Y, so the instance name is fixed
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select),
    .B1 (clk_func),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule

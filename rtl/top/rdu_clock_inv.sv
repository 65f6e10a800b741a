// ============================================================================
// rdu_clock_inv.sv : clock inverter on a fixed kit cell
// ============================================================================

module rdu_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  INVx2_ASAP7_75t_R u_inv (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule

// ============================================================================
// rdu_reset_copy.sv : column copy of the synchronized core reset
// ============================================================================

module rdu_reset_copy (
  input  logic clk,
  input  logic rst_idle_in,
  input  logic rst_state_in,
  output logic rst_idle,
  output logic rst_state
);

  // Both levels are delayed by the same cycle, so idle still leads state
  always_ff @(posedge clk) begin
    rst_idle  <= rst_idle_in;
    rst_state <= rst_state_in;
  end

endmodule

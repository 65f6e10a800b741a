// ============================================================================
// rdu_reset_sync.sv : reset synchronizer, both edges, with early idle
// ============================================================================

module rdu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_idle,
  output logic rst_state
);

  // Synchronizer and one delay stage
  // Both edges of the reset pass the two synchronizer flops, so the state
  // enters and leaves reset on a clock edge. The third flop delays the state
  // reset by one cycle after the handshake outputs have gone idle.
  logic sync_first;
  logic sync_last;
  logic delayed;

  always_ff @(posedge clk) begin
    sync_first <= ~rst_in_n;
    sync_last  <= sync_first;
    delayed    <= sync_last;
  end

  // Scan bypass
  assign rst_state = test_mode ? ~rst_in_n : delayed;
  assign rst_idle  = test_mode ? ~rst_in_n : (sync_last | delayed);

endmodule

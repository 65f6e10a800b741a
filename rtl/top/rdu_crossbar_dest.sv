// ============================================================================
// rdu_crossbar_dest.sv : crossbar destination mux with cluster turn
// ============================================================================

module rdu_crossbar_dest #(
  parameter int DEST = 0
) (
  input  logic             clk,
  input  logic             rst_state,
  input  logic             rst_idle,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic [7:0]       source_valid,
  input  logic [7:0][79:0] source_flit,
  output logic [7:0]       source_grant,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [79:0]      out_flit
);

  localparam logic [2:0] HOME = 3'(DEST);

  // Offer of the cluster whose turn it is
  // The turn is kept one-hot, so the 80-bit select is a flat AND-OR.
  logic [7:0]  turn;
  logic [79:0] offered_flit;
  logic        offered_home;
  logic        offered_valid;
  logic        skid_ready;
  logic        accept;

  always_comb begin
    offered_flit = 80'd0;
    for (int source = 0; source < 8; source++) begin
      offered_flit = offered_flit | ({80{turn[source]}} & source_flit[source]);
    end
  end

  assign offered_home  = offered_flit[69:67] == HOME;
  assign offered_valid = ((source_valid & turn) != 8'd0) & offered_home;
  assign accept        = offered_valid & skid_ready;

  // Ready toward the cluster on turn
  // The grant does not look at the offered flit. Each source applies it only
  // to a flit homed here, so no ready path crosses the spine twice.
  assign source_grant = turn & {8{skid_ready}};

  // Turn pointer
  // The turn passes to the next cluster after its granule-end flit and wraps
  // from 7 to 0, so it is back at cluster 0 once cluster 7 has sent its last
  // granule of the job.
  always_ff @(posedge clk) begin
    if (rst_state | job_start) begin
      turn <= 8'd1;
    end else if (accept & offered_flit[78]) begin
      turn <= {turn[6:0], turn[7]};
    end
  end

  // Output stage
  rdu_skid #(
    .WIDTH (80)
  ) u_out_skid (
    .clk       (clk),
    .rst_state (rst_state),
    .rst_idle  (rst_idle),
    .scan_en   (scan_en),
    .in_valid  (offered_valid),
    .in_ready  (skid_ready),
    .in_data   (offered_flit),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_flit)
  );

endmodule

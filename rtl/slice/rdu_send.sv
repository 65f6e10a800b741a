// ============================================================================
// rdu_send.sv : send port toward the crossbar
// ============================================================================

module rdu_send #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_state,
  input  logic                rst_idle,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [LANES*32-1:0] in_sum,
  input  logic [11:0]         in_word,
  input  logic [1:0]          in_mask,
  input  logic                in_granule_end,
  input  logic                in_job_end,
  output logic                advance,

  output logic                xbs_valid,
  input  logic                xbs_ready,
  output logic [79:0]         xbs_flit
);

  // Flit, a single lane is placed in both halves
  logic [63:0] data;

  if (LANES == 2) begin : gen_two_lanes
    assign data = in_sum;
  end else begin : gen_one_lane
    assign data = {in_sum, in_sum};
  end

  // Backpressure
  // The skid's registered in_ready is the stall enable of the input stage
  // and the adder tree. The skid's second entry takes the flit that is
  // pushed in the cycle in which the first entry fills, so xbs_ready has no
  // combinational path to any output.
  rdu_skid #(
    .WIDTH (80)
  ) u_skid (
    .clk       (clk),
    .rst_state (rst_state),
    .rst_idle  (rst_idle),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (advance),
    .in_data   ({in_job_end, in_granule_end, in_mask, in_word, data}),
    .out_valid (xbs_valid),
    .out_ready (xbs_ready),
    .out_data  (xbs_flit)
  );

endmodule

// ============================================================================
// rdu_adder_tree.sv : cluster sum (c0 + c1) + (c2 + c3) per lane
// ============================================================================

module rdu_adder_tree #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_state,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic                 in_valid,
  input  logic [LANES*128-1:0] in_data,
  input  logic [11:0]          in_word,
  input  logic [1:0]           in_mask,
  input  logic                 in_granule_end,
  input  logic                 in_job_end,

  output logic                 out_valid,
  output logic [LANES*32-1:0]  out_sum,
  output logic [11:0]          out_word,
  output logic [1:0]           out_mask,
  output logic                 out_granule_end,
  output logic                 out_job_end
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  // Every stage holds while the send port is full.
  logic [4:1] valid;
  logic [4:1] load;
  logic [4:1] stage_clk;

  assign load[1] = advance & in_valid;
  assign load[2] = advance & valid[1];
  assign load[3] = advance & valid[2];
  assign load[4] = advance & valid[3];

  always_ff @(posedge clk) begin
    if (rst_state) begin
      valid <= 4'd0;
    end else if (advance) begin
      valid <= {valid[3:1], in_valid};
    end
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : gen_gate
    rdu_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[stage]),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  assign out_valid = valid[4];

  // ---------------------------------------------------------------------------
  // Flit fields along the pipeline
  // ---------------------------------------------------------------------------

  logic [15:0] info_1;
  logic [15:0] info_2;
  logic [15:0] info_3;
  logic [15:0] info_4;

  always_ff @(posedge stage_clk[1]) begin
    info_1 <= {in_job_end, in_granule_end, in_mask, in_word};
  end

  always_ff @(posedge stage_clk[2]) begin
    info_2 <= info_1;
  end

  always_ff @(posedge stage_clk[3]) begin
    info_3 <= info_2;
  end

  always_ff @(posedge stage_clk[4]) begin
    info_4 <= info_3;
  end

  assign out_word        = info_4[11:0];
  assign out_mask        = info_4[13:12];
  assign out_granule_end = info_4[14];
  assign out_job_end     = info_4[15];

  // ---------------------------------------------------------------------------
  // Adders
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [31:0] pair_low;
    logic [31:0] pair_high;

    rdu_fp32_add u_pair_low (
      .mid_clk (stage_clk[1]),
      .sum_clk (stage_clk[2]),
      .a       (in_data[128*lane +: 32]),
      .b       (in_data[128*lane + 32 +: 32]),
      .sum     (pair_low)
    );

    rdu_fp32_add u_pair_high (
      .mid_clk (stage_clk[1]),
      .sum_clk (stage_clk[2]),
      .a       (in_data[128*lane + 64 +: 32]),
      .b       (in_data[128*lane + 96 +: 32]),
      .sum     (pair_high)
    );

    rdu_fp32_add u_final (
      .mid_clk (stage_clk[3]),
      .sum_clk (stage_clk[4]),
      .a       (pair_low),
      .b       (pair_high),
      .sum     (out_sum[32*lane +: 32])
    );
  end

endmodule

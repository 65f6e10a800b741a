// ============================================================================
// rdu_drain_chain.sv : drain merge chain along the spine and L2 port
// ============================================================================

module rdu_drain_chain (
  input  logic [3:0]        clk_column,
  input  logic [3:0]        rst_state,
  input  logic [3:0]        rst_idle,
  input  logic              scan_en,
  input  logic [7:0]        drain_valid,
  output logic [7:0]        drain_ready,
  input  logic [7:0][127:0] drain_data,
  input  logic [7:0][11:0]  drain_addr,
  input  logic [27:0]       l2_base,
  output logic              l2_valid,
  input  logic              l2_ready,
  output logic [127:0]      l2_data,
  output logic [31:0]       l2_addr
);

  // Merge stage outputs, beat address above the data
  logic [3:0]        chain_valid;
  logic [3:0]        chain_ready;
  logic [3:0][139:0] chain_beat;

  // ---------------------------------------------------------------------------
  // Merge stages, one per column
  // ---------------------------------------------------------------------------

  rdu_drain_merge #(
    .INPUTS (2),
    .WIDTH  (140)
  ) u_merge_0 (
    .clk       (clk_column[0]),
    .rst_state (rst_state[0]),
    .rst_idle  (rst_idle[0]),
    .scan_en   (scan_en),
    .in_valid  ({drain_valid[4], drain_valid[0]}),
    .in_ready  ({drain_ready[4], drain_ready[0]}),
    .in_data   ({drain_addr[4], drain_data[4], drain_addr[0], drain_data[0]}),
    .out_valid (chain_valid[0]),
    .out_ready (chain_ready[0]),
    .out_data  (chain_beat[0])
  );

  rdu_drain_merge #(
    .INPUTS (3),
    .WIDTH  (140)
  ) u_merge_1 (
    .clk       (clk_column[1]),
    .rst_state (rst_state[1]),
    .rst_idle  (rst_idle[1]),
    .scan_en   (scan_en),
    .in_valid  ({chain_valid[0], drain_valid[5], drain_valid[1]}),
    .in_ready  ({chain_ready[0], drain_ready[5], drain_ready[1]}),
    .in_data   ({chain_beat[0], drain_addr[5], drain_data[5], drain_addr[1], drain_data[1]}),
    .out_valid (chain_valid[1]),
    .out_ready (chain_ready[1]),
    .out_data  (chain_beat[1])
  );

  rdu_drain_merge #(
    .INPUTS (3),
    .WIDTH  (140)
  ) u_merge_2 (
    .clk       (clk_column[2]),
    .rst_state (rst_state[2]),
    .rst_idle  (rst_idle[2]),
    .scan_en   (scan_en),
    .in_valid  ({chain_valid[1], drain_valid[6], drain_valid[2]}),
    .in_ready  ({chain_ready[1], drain_ready[6], drain_ready[2]}),
    .in_data   ({chain_beat[1], drain_addr[6], drain_data[6], drain_addr[2], drain_data[2]}),
    .out_valid (chain_valid[2]),
    .out_ready (chain_ready[2]),
    .out_data  (chain_beat[2])
  );

  rdu_drain_merge #(
    .INPUTS (3),
    .WIDTH  (140)
  ) u_merge_3 (
    .clk       (clk_column[3]),
    .rst_state (rst_state[3]),
    .rst_idle  (rst_idle[3]),
    .scan_en   (scan_en),
    .in_valid  ({chain_valid[2], drain_valid[7], drain_valid[3]}),
    .in_ready  ({chain_ready[2], drain_ready[7], drain_ready[3]}),
    .in_data   ({chain_beat[2], drain_addr[7], drain_data[7], drain_addr[3], drain_data[3]}),
    .out_valid (chain_valid[3]),
    .out_ready (chain_ready[3]),
    .out_data  (chain_beat[3])
  );

  // ---------------------------------------------------------------------------
  // L2 output stage
  // ---------------------------------------------------------------------------

  // Byte address L2_BASE + 8A
  logic [31:0] beat_address;

  assign beat_address = {l2_base, 4'd0} + {17'd0, chain_beat[3][139:128], 3'd0};

  // The output register is a skid buffer, so l2_ready ends at local flops
  rdu_skid #(
    .WIDTH (160)
  ) u_l2_skid (
    .clk       (clk_column[3]),
    .rst_state (rst_state[3]),
    .rst_idle  (rst_idle[3]),
    .scan_en   (scan_en),
    .in_valid  (chain_valid[3]),
    .in_ready  (chain_ready[3]),
    .in_data   ({beat_address, chain_beat[3][127:0]}),
    .out_valid (l2_valid),
    .out_ready (l2_ready),
    .out_data  ({l2_addr, l2_data})
  );

endmodule

// ============================================================================
// rdu_slice.sv : slice partition, one cluster and one home
// ============================================================================

// Lane count of the top and of every slice, one value for the whole build
`ifndef RDU_LANES
`define RDU_LANES 2
`endif

module rdu_slice #(
  parameter int LANES = `RDU_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [3:0]   core_valid,
  output logic [3:0]   core_ready,
  input  logic [511:0] core_data,
  input  logic [47:0]  core_addr,

  output logic         xbs_valid,
  input  logic         xbs_ready,
  output logic [79:0]  xbs_flit,

  input  logic         xbr_valid,
  output logic         xbr_ready,
  input  logic [79:0]  xbr_flit,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [127:0] drn_data,
  output logic [11:0]  drn_addr,

  input  logic         ctl_start,
  input  logic [12:0]  ctl_length,
  output logic         ctl_error
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst_idle;
  logic rst_state;

  rdu_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_idle  (rst_idle),
    .rst_state (rst_state)
  );

  // ---------------------------------------------------------------------------
  // Cluster side: input stage, adder tree, send port
  // ---------------------------------------------------------------------------

  logic                 advance;
  logic                 issue_valid;
  logic [LANES*128-1:0] issue_data;
  logic [11:0]          issue_word;
  logic [1:0]           issue_mask;
  logic                 issue_granule_end;
  logic                 issue_job_end;

  rdu_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (clk),
    .rst_state         (rst_state),
    .rst_idle          (rst_idle),
    .scan_en           (scan_en),
    .ctl_start         (ctl_start),
    .ctl_length        (ctl_length),
    .ctl_error         (ctl_error),
    .core_valid        (core_valid),
    .core_ready        (core_ready),
    .core_data         (core_data),
    .core_addr         (core_addr),
    .advance           (advance),
    .issue_valid       (issue_valid),
    .issue_data        (issue_data),
    .issue_word        (issue_word),
    .issue_mask        (issue_mask),
    .issue_granule_end (issue_granule_end),
    .issue_job_end     (issue_job_end)
  );

  logic                tree_valid;
  logic [LANES*32-1:0] tree_sum;
  logic [11:0]         tree_word;
  logic [1:0]          tree_mask;
  logic                tree_granule_end;
  logic                tree_job_end;

  rdu_adder_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk             (clk),
    .rst_state       (rst_state),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (issue_valid),
    .in_data         (issue_data),
    .in_word         (issue_word),
    .in_mask         (issue_mask),
    .in_granule_end  (issue_granule_end),
    .in_job_end      (issue_job_end),
    .out_valid       (tree_valid),
    .out_sum         (tree_sum),
    .out_word        (tree_word),
    .out_mask        (tree_mask),
    .out_granule_end (tree_granule_end),
    .out_job_end     (tree_job_end)
  );

  rdu_send #(
    .LANES (LANES)
  ) u_send (
    .clk            (clk),
    .rst_state      (rst_state),
    .rst_idle       (rst_idle),
    .scan_en        (scan_en),
    .in_valid       (tree_valid),
    .in_sum         (tree_sum),
    .in_word        (tree_word),
    .in_mask        (tree_mask),
    .in_granule_end (tree_granule_end),
    .in_job_end     (tree_job_end),
    .advance        (advance),
    .xbs_valid      (xbs_valid),
    .xbs_ready      (xbs_ready),
    .xbs_flit       (xbs_flit)
  );

  // ---------------------------------------------------------------------------
  // Home side: accumulate engine and drain path
  // ---------------------------------------------------------------------------

  logic                drain_room;
  logic                drain_reserve;
  logic                final_valid;
  logic [LANES*32-1:0] final_sum;
  logic [11:0]         final_word;
  logic [1:0]          final_mask;

  rdu_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (clk),
    .rst_state     (rst_state),
    .rst_idle      (rst_idle),
    .scan_en       (scan_en),
    .ctl_start     (ctl_start),
    .xbr_valid     (xbr_valid),
    .xbr_ready     (xbr_ready),
    .xbr_flit      (xbr_flit),
    .drain_room    (drain_room),
    .drain_reserve (drain_reserve),
    .final_valid   (final_valid),
    .final_sum     (final_sum),
    .final_word    (final_word),
    .final_mask    (final_mask)
  );

  rdu_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk       (clk),
    .rst_state (rst_state),
    .rst_idle  (rst_idle),
    .scan_en   (scan_en),
    .reserve   (drain_reserve),
    .room      (drain_room),
    .in_valid  (final_valid),
    .in_sum    (final_sum),
    .in_word   (final_word),
    .in_mask   (final_mask),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .drn_addr  (drn_addr)
  );

endmodule

// ============================================================================
// rdu_crossbar_source.sv : crossbar source input and spine midpoint stages
// ============================================================================

module rdu_crossbar_source (
  input  logic        clk_input,
  input  logic        clk_midpoint,
  input  logic        rst_state_input,
  input  logic        rst_idle_input,
  input  logic        rst_state_midpoint,
  input  logic        rst_idle_midpoint,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [79:0] in_flit,
  output logic        out_valid,
  output logic [79:0] out_flit,
  input  logic [7:0]  dest_grant
);

  logic        input_valid;
  logic        input_ready;
  logic [79:0] input_flit;
  logic        out_ready;

  // Input stage, in the column of the sending slice
  rdu_skid #(
    .WIDTH (80)
  ) u_input_skid (
    .clk       (clk_input),
    .rst_state (rst_state_input),
    .rst_idle  (rst_idle_input),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_flit),
    .out_valid (input_valid),
    .out_ready (input_ready),
    .out_data  (input_flit)
  );

  // Midpoint stage, in column 1 or 2 of the spine
  rdu_skid #(
    .WIDTH (80)
  ) u_midpoint_skid (
    .clk       (clk_midpoint),
    .rst_state (rst_state_midpoint),
    .rst_idle  (rst_idle_midpoint),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_ready  (input_ready),
    .in_data   (input_flit),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_flit)
  );

  // Only the home destination of the flit can take it
  assign out_ready = dest_grant[out_flit[69:67]];

endmodule

// ============================================================================
// rdu_crossbar.sv : 8x8 flit crossbar between the slices
// ============================================================================

module rdu_crossbar (
  input  logic [3:0]       clk_column,
  input  logic [3:0]       rst_state,
  input  logic [3:0]       rst_idle,
  input  logic             scan_en,
  input  logic [3:0]       start_column,
  input  logic [7:0]       send_valid,
  output logic [7:0]       send_ready,
  input  logic [7:0][79:0] send_flit,
  output logic [7:0]       receive_valid,
  input  logic [7:0]       receive_ready,
  output logic [7:0][79:0] receive_flit
);

  // Spine broadcast from the midpoint stages
  logic [7:0]       spine_valid;
  logic [7:0][79:0] spine_flit;

  // Grants, indexed by destination then by source
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  grant_by_source;

  for (genvar source = 0; source < 8; source++) begin : gen_grant_source
    for (genvar dest = 0; dest < 8; dest++) begin : gen_grant_dest
      assign grant_by_source[source][dest] = grant[dest][source];
    end
  end

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------
  // The input stage sits in the column of the sending slice. Midpoints of
  // sources in columns 0 and 1 sit in column 1, the others in column 2.

  rdu_crossbar_source u_source_0 (
    .clk_input          (clk_column[0]),
    .clk_midpoint       (clk_column[1]),
    .rst_state_input    (rst_state[0]),
    .rst_idle_input     (rst_idle[0]),
    .rst_state_midpoint (rst_state[1]),
    .rst_idle_midpoint  (rst_idle[1]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[0]),
    .in_ready           (send_ready[0]),
    .in_flit            (send_flit[0]),
    .out_valid          (spine_valid[0]),
    .out_flit           (spine_flit[0]),
    .dest_grant         (grant_by_source[0])
  );

  rdu_crossbar_source u_source_1 (
    .clk_input          (clk_column[1]),
    .clk_midpoint       (clk_column[1]),
    .rst_state_input    (rst_state[1]),
    .rst_idle_input     (rst_idle[1]),
    .rst_state_midpoint (rst_state[1]),
    .rst_idle_midpoint  (rst_idle[1]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[1]),
    .in_ready           (send_ready[1]),
    .in_flit            (send_flit[1]),
    .out_valid          (spine_valid[1]),
    .out_flit           (spine_flit[1]),
    .dest_grant         (grant_by_source[1])
  );

  rdu_crossbar_source u_source_2 (
    .clk_input          (clk_column[2]),
    .clk_midpoint       (clk_column[2]),
    .rst_state_input    (rst_state[2]),
    .rst_idle_input     (rst_idle[2]),
    .rst_state_midpoint (rst_state[2]),
    .rst_idle_midpoint  (rst_idle[2]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[2]),
    .in_ready           (send_ready[2]),
    .in_flit            (send_flit[2]),
    .out_valid          (spine_valid[2]),
    .out_flit           (spine_flit[2]),
    .dest_grant         (grant_by_source[2])
  );

  rdu_crossbar_source u_source_3 (
    .clk_input          (clk_column[3]),
    .clk_midpoint       (clk_column[2]),
    .rst_state_input    (rst_state[3]),
    .rst_idle_input     (rst_idle[3]),
    .rst_state_midpoint (rst_state[2]),
    .rst_idle_midpoint  (rst_idle[2]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[3]),
    .in_ready           (send_ready[3]),
    .in_flit            (send_flit[3]),
    .out_valid          (spine_valid[3]),
    .out_flit           (spine_flit[3]),
    .dest_grant         (grant_by_source[3])
  );

  rdu_crossbar_source u_source_4 (
    .clk_input          (clk_column[0]),
    .clk_midpoint       (clk_column[1]),
    .rst_state_input    (rst_state[0]),
    .rst_idle_input     (rst_idle[0]),
    .rst_state_midpoint (rst_state[1]),
    .rst_idle_midpoint  (rst_idle[1]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[4]),
    .in_ready           (send_ready[4]),
    .in_flit            (send_flit[4]),
    .out_valid          (spine_valid[4]),
    .out_flit           (spine_flit[4]),
    .dest_grant         (grant_by_source[4])
  );

  rdu_crossbar_source u_source_5 (
    .clk_input          (clk_column[1]),
    .clk_midpoint       (clk_column[1]),
    .rst_state_input    (rst_state[1]),
    .rst_idle_input     (rst_idle[1]),
    .rst_state_midpoint (rst_state[1]),
    .rst_idle_midpoint  (rst_idle[1]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[5]),
    .in_ready           (send_ready[5]),
    .in_flit            (send_flit[5]),
    .out_valid          (spine_valid[5]),
    .out_flit           (spine_flit[5]),
    .dest_grant         (grant_by_source[5])
  );

  rdu_crossbar_source u_source_6 (
    .clk_input          (clk_column[2]),
    .clk_midpoint       (clk_column[2]),
    .rst_state_input    (rst_state[2]),
    .rst_idle_input     (rst_idle[2]),
    .rst_state_midpoint (rst_state[2]),
    .rst_idle_midpoint  (rst_idle[2]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[6]),
    .in_ready           (send_ready[6]),
    .in_flit            (send_flit[6]),
    .out_valid          (spine_valid[6]),
    .out_flit           (spine_flit[6]),
    .dest_grant         (grant_by_source[6])
  );

  rdu_crossbar_source u_source_7 (
    .clk_input          (clk_column[3]),
    .clk_midpoint       (clk_column[2]),
    .rst_state_input    (rst_state[3]),
    .rst_idle_input     (rst_idle[3]),
    .rst_state_midpoint (rst_state[2]),
    .rst_idle_midpoint  (rst_idle[2]),
    .scan_en            (scan_en),
    .in_valid           (send_valid[7]),
    .in_ready           (send_ready[7]),
    .in_flit            (send_flit[7]),
    .out_valid          (spine_valid[7]),
    .out_flit           (spine_flit[7]),
    .dest_grant         (grant_by_source[7])
  );

  // ---------------------------------------------------------------------------
  // Destinations
  // ---------------------------------------------------------------------------

  rdu_crossbar_dest #(
    .DEST (0)
  ) u_dest_0 (
    .clk          (clk_column[0]),
    .rst_state    (rst_state[0]),
    .rst_idle     (rst_idle[0]),
    .scan_en      (scan_en),
    .job_start    (start_column[0]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[0]),
    .out_valid    (receive_valid[0]),
    .out_ready    (receive_ready[0]),
    .out_flit     (receive_flit[0])
  );

  rdu_crossbar_dest #(
    .DEST (1)
  ) u_dest_1 (
    .clk          (clk_column[1]),
    .rst_state    (rst_state[1]),
    .rst_idle     (rst_idle[1]),
    .scan_en      (scan_en),
    .job_start    (start_column[1]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[1]),
    .out_valid    (receive_valid[1]),
    .out_ready    (receive_ready[1]),
    .out_flit     (receive_flit[1])
  );

  rdu_crossbar_dest #(
    .DEST (2)
  ) u_dest_2 (
    .clk          (clk_column[2]),
    .rst_state    (rst_state[2]),
    .rst_idle     (rst_idle[2]),
    .scan_en      (scan_en),
    .job_start    (start_column[2]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[2]),
    .out_valid    (receive_valid[2]),
    .out_ready    (receive_ready[2]),
    .out_flit     (receive_flit[2])
  );

  rdu_crossbar_dest #(
    .DEST (3)
  ) u_dest_3 (
    .clk          (clk_column[3]),
    .rst_state    (rst_state[3]),
    .rst_idle     (rst_idle[3]),
    .scan_en      (scan_en),
    .job_start    (start_column[3]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[3]),
    .out_valid    (receive_valid[3]),
    .out_ready    (receive_ready[3]),
    .out_flit     (receive_flit[3])
  );

  rdu_crossbar_dest #(
    .DEST (4)
  ) u_dest_4 (
    .clk          (clk_column[0]),
    .rst_state    (rst_state[0]),
    .rst_idle     (rst_idle[0]),
    .scan_en      (scan_en),
    .job_start    (start_column[0]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[4]),
    .out_valid    (receive_valid[4]),
    .out_ready    (receive_ready[4]),
    .out_flit     (receive_flit[4])
  );

  rdu_crossbar_dest #(
    .DEST (5)
  ) u_dest_5 (
    .clk          (clk_column[1]),
    .rst_state    (rst_state[1]),
    .rst_idle     (rst_idle[1]),
    .scan_en      (scan_en),
    .job_start    (start_column[1]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[5]),
    .out_valid    (receive_valid[5]),
    .out_ready    (receive_ready[5]),
    .out_flit     (receive_flit[5])
  );

  rdu_crossbar_dest #(
    .DEST (6)
  ) u_dest_6 (
    .clk          (clk_column[2]),
    .rst_state    (rst_state[2]),
    .rst_idle     (rst_idle[2]),
    .scan_en      (scan_en),
    .job_start    (start_column[2]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[6]),
    .out_valid    (receive_valid[6]),
    .out_ready    (receive_ready[6]),
    .out_flit     (receive_flit[6])
  );

  rdu_crossbar_dest #(
    .DEST (7)
  ) u_dest_7 (
    .clk          (clk_column[3]),
    .rst_state    (rst_state[3]),
    .rst_idle     (rst_idle[3]),
    .scan_en      (scan_en),
    .job_start    (start_column[3]),
    .source_valid (spine_valid),
    .source_flit  (spine_flit),
    .source_grant (grant[7]),
    .out_valid    (receive_valid[7]),
    .out_ready    (receive_ready[7]),
    .out_flit     (receive_flit[7])
  );

endmodule

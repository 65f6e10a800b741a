// ============================================================================
// rdu_job_ctrl.sv : core-domain job start, beat count and status
// ============================================================================

module rdu_job_ctrl (
  input  logic [3:0]  clk_column,
  input  logic        rst_state,
  input  logic        rst_idle,
  input  logic        start_request,
  input  logic [12:0] length,
  input  logic [27:0] l2_base,
  input  logic        l2_valid,
  input  logic        l2_ready,
  input  logic [7:0]  slice_error,
  output logic [3:0]  start_column,
  output logic [12:0] ctl_length,
  output logic [27:0] l2_base_copy,
  output logic        job_active,
  output logic        job_done,
  output logic        job_error,
  output logic        core_in_reset
);

  logic clk;

  assign clk = clk_column[3];

  // Start request edge detect
  // The request is high for one clk_axi cycle, which is two core cycles, and
  // is taken on the first of them.
  logic start_capture;
  logic start_previous;
  logic start_take;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      start_capture  <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_capture  <= start_request;
      start_previous <= start_capture;
    end
  end

  assign start_take = start_capture & ~start_previous;

  // Job settings, copied at start
  always_ff @(posedge clk) begin
    if (rst_state) begin
      ctl_length <= 13'd0;
    end else if (start_take) begin
      ctl_length <= length;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      l2_base_copy <= l2_base;
    end
  end

  // Start pulse toward the columns
  // One register per column clock, so every slice and turn pointer sees
  // ctl_start on the same cycle.
  logic job_start;
  logic start_column_0;
  logic start_column_1;
  logic start_column_2;
  logic start_column_3;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_take;
    end
  end

  always_ff @(posedge clk_column[0]) begin
    start_column_0 <= job_start;
  end

  always_ff @(posedge clk_column[1]) begin
    start_column_1 <= job_start;
  end

  always_ff @(posedge clk_column[2]) begin
    start_column_2 <= job_start;
  end

  always_ff @(posedge clk_column[3]) begin
    start_column_3 <= job_start;
  end

  assign start_column = {start_column_3, start_column_2, start_column_1, start_column_0};

  // Beats accepted by L2
  logic        l2_accept;
  logic [11:0] beat_count;
  logic        beats_complete;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      l2_accept <= 1'b0;
    end else begin
      l2_accept <= l2_valid & l2_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      beat_count <= 12'd0;
    end else if (l2_accept) begin
      beat_count <= beat_count + 12'd1;
    end
  end

  assign beats_complete = beat_count == ctl_length[12:1];

  // Job status levels
  always_ff @(posedge clk) begin
    if (rst_state) begin
      job_active <= 1'b0;
      job_done   <= 1'b0;
    end else if (start_take) begin
      job_active <= 1'b1;
      job_done   <= 1'b0;
    end else if (job_active & beats_complete) begin
      job_active <= 1'b0;
      job_done   <= 1'b1;
    end
  end

  // Error level
  // The slices clear ctl_error only once they have seen ctl_start, two
  // cycles after start_take. Errors are ignored for four cycles after the
  // start so that a flag left from the previous job is not taken again.
  logic [3:0] error_settle;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      error_settle <= 4'd0;
    end else if (start_take) begin
      error_settle <= 4'hf;
    end else begin
      error_settle <= {error_settle[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_state | start_take | error_settle[3]) begin
      job_error <= 1'b0;
    end else if (slice_error != 8'd0) begin
      job_error <= 1'b1;
    end
  end

  // Core-in-reset level
  // The level stays high four cycles after the state reset releases, so
  // every slice has left its own reset before a new start can reach it.
  logic [2:0] reset_hold;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      reset_hold <= 3'b111;
    end else begin
      reset_hold <= {reset_hold[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= rst_idle | reset_hold[2];
  end

endmodule

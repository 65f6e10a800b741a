// ============================================================================
// rdu_input.sv : core ports, beat join and lane split
// ============================================================================

module rdu_input #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_state,
  input  logic                 rst_idle,
  input  logic                 scan_en,

  input  logic                 ctl_start,
  input  logic [12:0]          ctl_length,
  output logic                 ctl_error,

  input  logic [3:0]           core_valid,
  output logic [3:0]           core_ready,
  input  logic [511:0]         core_data,
  input  logic [47:0]          core_addr,

  input  logic                 advance,
  output logic                 issue_valid,
  output logic [LANES*128-1:0] issue_data,
  output logic [11:0]          issue_word,
  output logic [1:0]           issue_mask,
  output logic                 issue_granule_end,
  output logic                 issue_job_end
);

  localparam int PHASES     = 4 / LANES;
  localparam int PHASE_BITS = (LANES == 2) ? 1 : 2;

  // ---------------------------------------------------------------------------
  // Job length
  // ---------------------------------------------------------------------------

  // Index of the last beat
  // For LENGTH 4096 the 11-bit difference wraps to 2047 as required.
  logic [10:0] last_index;

  always_ff @(posedge clk) begin
    if (ctl_start) begin
      last_index <= ctl_length[11:1] - 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core ports
  // ---------------------------------------------------------------------------

  logic [3:0]         port_open;
  logic [3:0]         port_ready;
  logic [3:0]         port_accept;
  logic [3:0][10:0]   port_count;
  logic [3:0]         head_valid;
  logic [3:0][139:0]  head;
  logic               beat_done;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    rdu_skid #(
      .WIDTH (140)
    ) u_skid (
      .clk       (clk),
      .rst_state (rst_state),
      .rst_idle  (rst_idle),
      .scan_en   (scan_en),
      .in_valid  (core_valid[p] & port_open[p]),
      .in_ready  (port_ready[p]),
      .in_data   ({core_addr[12*p +: 12], core_data[128*p +: 128]}),
      .out_valid (head_valid[p]),
      .out_ready (beat_done),
      .out_data  (head[p])
    );
  end

  assign core_ready  = port_ready & port_open;
  assign port_accept = core_valid & core_ready;

  // Beats taken per port
  always_ff @(posedge clk) begin
    if (rst_state) begin
      port_open <= 4'd0;
    end else if (ctl_start) begin
      port_open <= 4'hf;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (port_accept[p] & (port_count[p] == last_index)) begin
          port_open[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ctl_start) begin
        port_count[p] <= 11'd0;
      end else if (port_accept[p]) begin
        port_count[p] <= port_count[p] + 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Join and address check
  // ---------------------------------------------------------------------------

  logic                  joined;
  logic                  take;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_phase;
  logic [10:0]           beat_index;
  logic                  last_beat;
  logic [3:0]            addr_wrong;

  assign joined     = &head_valid;
  assign take       = joined & advance;
  assign last_phase = (phase == PHASE_BITS'(PHASES - 1));
  assign beat_done  = take & last_phase;
  assign last_beat  = (beat_index == last_index);

  for (genvar p = 0; p < 4; p++) begin : gen_check
    assign addr_wrong[p] = (head[p][139:128] != {beat_index, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst_state | ctl_start) begin
      phase      <= '0;
      beat_index <= 11'd0;
    end else if (take) begin
      phase <= last_phase ? '0 : phase + PHASE_BITS'(1);
      if (last_phase) begin
        beat_index <= beat_index + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_state | ctl_start) begin
      ctl_error <= 1'b0;
    end else if (take & (addr_wrong != 4'd0)) begin
      ctl_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane split into the operand register
  // ---------------------------------------------------------------------------

  // Element of each lane in this phase
  logic [LANES*128-1:0] split;
  logic [11:0]          split_word;
  logic [1:0]           split_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar core = 0; core < 4; core++) begin : gen_core
      assign split[128*lane + 32*core +: 32] = head[core][32 * (LANES * int'(phase) + lane) +: 32];
    end
  end

  if (LANES == 2) begin : gen_two_lanes
    assign split_word = {beat_index, phase[0]};
    assign split_mask = 2'b11;
  end else begin : gen_one_lane
    assign split_word = {beat_index, phase[1]};
    assign split_mask = {phase[0], ~phase[0]};
  end

  // Operand register
  logic operand_clk;

  rdu_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    issue_data        <= split;
    issue_word        <= split_word;
    issue_mask        <= split_mask;
    issue_granule_end <= last_phase & ((beat_index[1:0] == 2'b11) | last_beat);
    issue_job_end     <= last_phase & last_beat;
  end

  always_ff @(posedge clk) begin
    if (rst_state) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= joined;
    end
  end

endmodule

// ============================================================================
// rdu_drain_merge.sv : round-robin merge stage of the drain chain
// ============================================================================

module rdu_drain_merge #(
  parameter int INPUTS = 3,
  parameter int WIDTH  = 140
) (
  input  logic                         clk,
  input  logic                         rst_state,
  input  logic                         rst_idle,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  // Round-robin grant
  // The mask holds the inputs after the last one served. The lowest valid
  // input inside the mask wins, otherwise the lowest valid input overall.
  logic [INPUTS-1:0] priority_mask;
  logic [INPUTS-1:0] masked_valid;
  logic [INPUTS-1:0] candidates;
  logic [INPUTS-1:0] grant;
  logic              merged_valid;
  logic              skid_ready;
  logic              accept;

  assign masked_valid = in_valid & priority_mask;
  assign candidates   = (masked_valid != '0) ? masked_valid : in_valid;
  assign grant        = candidates & (~candidates + INPUTS'(1));
  assign merged_valid = in_valid != '0;
  assign accept       = merged_valid & skid_ready;
  assign in_ready     = grant & {INPUTS{skid_ready}};

  always_ff @(posedge clk) begin
    if (rst_state) begin
      priority_mask <= '0;
    end else if (accept) begin
      priority_mask <= ~(grant | (grant - INPUTS'(1)));
    end
  end

  // Data select
  logic [WIDTH-1:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int index = 0; index < INPUTS; index++) begin
      merged_data = merged_data | ({WIDTH{grant[index]}} & in_data[index]);
    end
  end

  // Output stage
  rdu_skid #(
    .WIDTH (WIDTH)
  ) u_out_skid (
    .clk       (clk),
    .rst_state (rst_state),
    .rst_idle  (rst_idle),
    .scan_en   (scan_en),
    .in_valid  (merged_valid),
    .in_ready  (skid_ready),
    .in_data   (merged_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule

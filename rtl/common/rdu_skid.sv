// ============================================================================
// rdu_skid.sv : two-entry skid buffer with registered handshakes
// ============================================================================

module rdu_skid #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_state,
  input  logic             rst_idle,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Entry state
  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  // Handshakes, forced idle in reset
  logic accept;
  logic take;

  assign in_ready  = ~skid_valid & ~rst_idle;
  assign out_valid = main_valid & ~rst_idle;
  assign out_data  = main_data;
  assign accept    = in_valid & in_ready;
  assign take      = out_valid & out_ready;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst_state) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take | ~main_valid) begin
        main_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= ~take;
      end else begin
        skid_valid <= accept & main_valid & ~take;
      end
    end
  end

  // Data registers behind clock gates
  logic main_load;
  logic skid_load;
  logic main_clk;
  logic skid_clk;

  assign main_load = (take | ~main_valid) & (skid_valid | accept);
  assign skid_load = accept & main_valid & ~take & ~skid_valid;

  rdu_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  rdu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

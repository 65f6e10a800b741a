// ============================================================================
// rdu_latency_cells.sv : kit cell models for the latency bench
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

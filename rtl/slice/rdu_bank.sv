// ============================================================================
// rdu_bank.sv : accumulation bank, one 128x64 register file
// ============================================================================

module rdu_bank (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_row),
    .ren_in    (read),
    .rclk      (clk),
    .waddr_in  (write_row),
    .wen_in    (write),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wclk      (clk)
  );

endmodule

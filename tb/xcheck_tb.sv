// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS    = 1.176;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 8;
  localparam int  WATCH        = 200;

  logic          clk_core;
  logic          rst_core_n;
  logic          clk_test;
  logic          clk_test_q;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  logic [31:0]   core_valid;
  wire  [31:0]   core_ready;
  logic [4095:0] core_data;
  logic [383:0]  core_addr;
  wire           l2_valid;
  logic          l2_ready;
  wire  [127:0]  l2_data;
  wire  [31:0]   l2_addr;
  logic          clk_axi;
  logic          rst_axi_n;
  logic          axi_awvalid;
  wire           axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  wire           axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  wire           axi_bvalid;
  logic          axi_bready;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid;
  wire           axi_arready;
  logic [11:0]   axi_araddr;
  wire           axi_rvalid;
  logic          axi_rready;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           axi_irq;

  sternway_rdu dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_test    (clk_test),
    .clk_test_q  (clk_test_q),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .core_valid  (core_valid),
    .core_ready  (core_ready),
    .core_data   (core_data),
    .core_addr   (core_addr),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_data     (l2_data),
    .l2_addr     (l2_addr),
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(PERIOD_NS / 2);
      clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  wire [47:0] control = {core_ready, l2_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                         axi_arready, axi_rvalid, axi_rresp, axi_irq, scan_out};

  int unknown_count;

  task automatic check_known(input string when);
    if ($isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("unknown control output %s: core_ready %b l2_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b scan_out %b",
                 when, core_ready, l2_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                 axi_arready, axi_rvalid, axi_rresp, axi_irq, scan_out);
    end
  endtask

  always @(posedge clk_axi)
    if (axi_arvalid && axi_arready)
      axi_arvalid <= 1'b0;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    unknown_count = 0;
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    clk_test    = 1'b0;
    clk_test_q  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    core_valid  = '0;
    core_data   = '0;
    core_addr   = '0;
    l2_ready    = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;

    // both resets, released between edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD_NS / 4);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    repeat (SETTLE) @(posedge clk_core);

    // idle, then one register read
    repeat (WATCH) begin
      @(negedge clk_core);
      check_known("while idle");
    end
    @(negedge clk_axi);
    axi_araddr  = 12'h004;
    axi_arvalid = 1'b1;
    repeat (20) begin
      @(negedge clk_core);
      check_known("around a STATUS read");
    end

    if (unknown_count != 0) begin
      $display("%0d samples with an unknown control output", unknown_count);
      $display("XCHECK FAIL");
    end else begin
      $display("control outputs known in %0d samples after reset", WATCH + 20);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

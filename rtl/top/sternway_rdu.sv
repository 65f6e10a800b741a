// ============================================================================
// sternway_rdu.sv : Sternway-RDU top level, eight slices and spine
// ============================================================================

// Lane count of the top and of every slice, one value for the whole build
`ifndef RDU_LANES
`define RDU_LANES 2
`endif

module sternway_rdu (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_test,
  input  logic          clk_test_q,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic [31:0]   core_valid,
  output logic [31:0]   core_ready,
  input  logic [4095:0] core_data,
  input  logic [383:0]  core_addr,
  output logic          l2_valid,
  input  logic          l2_ready,
  output logic [127:0]  l2_data,
  output logic [31:0]   l2_addr,
  input  logic          clk_axi,
  input  logic          rst_axi_n,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_irq
);

  localparam int LANES = `RDU_LANES;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic [3:0] clk_column;
  logic       clk_axi_domain;

  rdu_test_ctrl u_test_ctrl (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_test       (clk_test),
    .clk_test_q     (clk_test_q),
    .test_mode      (test_mode),
    .clk_column     (clk_column),
    .clk_axi_domain (clk_axi_domain)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_idle;
  logic core_rst_state;
  logic axi_rst_idle;
  logic axi_rst_state;
  logic slice_rst_n;

  // Core reset enters at the west edge, in column 0
  rdu_reset_sync u_core_reset (
    .clk       (clk_column[0]),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_idle  (core_rst_idle),
    .rst_state (core_rst_state)
  );

  rdu_reset_sync u_axi_reset (
    .clk       (clk_axi_domain),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_idle  (axi_rst_idle),
    .rst_state (axi_rst_state)
  );

  // Each slice synchronizes its reset again
  assign slice_rst_n = ~core_rst_state;

  // Column copies of the core reset
  // Every column register takes its reset from a copy in its own column, so
  // the wire from the west edge ends at a flop and not in handshake logic.
  logic [3:0] column_rst_idle;
  logic [3:0] column_rst_state;

  rdu_reset_copy u_reset_column_0 (
    .clk          (clk_column[0]),
    .rst_idle_in  (core_rst_idle),
    .rst_state_in (core_rst_state),
    .rst_idle     (column_rst_idle[0]),
    .rst_state    (column_rst_state[0])
  );

  rdu_reset_copy u_reset_column_1 (
    .clk          (clk_column[1]),
    .rst_idle_in  (core_rst_idle),
    .rst_state_in (core_rst_state),
    .rst_idle     (column_rst_idle[1]),
    .rst_state    (column_rst_state[1])
  );

  rdu_reset_copy u_reset_column_2 (
    .clk          (clk_column[2]),
    .rst_idle_in  (core_rst_idle),
    .rst_state_in (core_rst_state),
    .rst_idle     (column_rst_idle[2]),
    .rst_state    (column_rst_state[2])
  );

  rdu_reset_copy u_reset_column_3 (
    .clk          (clk_column[3]),
    .rst_idle_in  (core_rst_idle),
    .rst_state_in (core_rst_state),
    .rst_idle     (column_rst_idle[3]),
    .rst_state    (column_rst_state[3])
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  // Column k holds slice k in the south row and slice k+4 in the north row.
  // Scan chains run through both slices of a column, west to east.
  logic [7:0]        xbs_valid;
  logic [7:0]        xbs_ready;
  logic [7:0][79:0]  xbs_flit;
  logic [7:0]        xbr_valid;
  logic [7:0]        xbr_ready;
  logic [7:0][79:0]  xbr_flit;
  logic [7:0]        drn_valid;
  logic [7:0]        drn_ready;
  logic [7:0][127:0] drn_data;
  logic [7:0][11:0]  drn_addr;
  logic [3:0]        start_column;
  logic [12:0]       ctl_length;
  logic [7:0]        slice_error;
  logic [7:0]        scan_slice_0;
  logic [7:0]        scan_slice_4;
  logic [7:0]        scan_slice_1;
  logic [7:0]        scan_slice_5;
  logic [7:0]        scan_slice_2;
  logic [7:0]        scan_slice_6;
  logic [7:0]        scan_slice_3;
  logic [7:0]        scan_slice_7;

  rdu_slice u_slice_0 (
    .clk        (clk_column[0]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_slice_0),
    .core_valid (core_valid[3:0]),
    .core_ready (core_ready[3:0]),
    .core_data  (core_data[511:0]),
    .core_addr  (core_addr[47:0]),
    .xbs_valid  (xbs_valid[0]),
    .xbs_ready  (xbs_ready[0]),
    .xbs_flit   (xbs_flit[0]),
    .xbr_valid  (xbr_valid[0]),
    .xbr_ready  (xbr_ready[0]),
    .xbr_flit   (xbr_flit[0]),
    .drn_valid  (drn_valid[0]),
    .drn_ready  (drn_ready[0]),
    .drn_data   (drn_data[0]),
    .drn_addr   (drn_addr[0]),
    .ctl_start  (start_column[0]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[0])
  );

  rdu_slice u_slice_1 (
    .clk        (clk_column[1]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_4),
    .scan_out   (scan_slice_1),
    .core_valid (core_valid[7:4]),
    .core_ready (core_ready[7:4]),
    .core_data  (core_data[1023:512]),
    .core_addr  (core_addr[95:48]),
    .xbs_valid  (xbs_valid[1]),
    .xbs_ready  (xbs_ready[1]),
    .xbs_flit   (xbs_flit[1]),
    .xbr_valid  (xbr_valid[1]),
    .xbr_ready  (xbr_ready[1]),
    .xbr_flit   (xbr_flit[1]),
    .drn_valid  (drn_valid[1]),
    .drn_ready  (drn_ready[1]),
    .drn_data   (drn_data[1]),
    .drn_addr   (drn_addr[1]),
    .ctl_start  (start_column[1]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[1])
  );

  rdu_slice u_slice_2 (
    .clk        (clk_column[2]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_5),
    .scan_out   (scan_slice_2),
    .core_valid (core_valid[11:8]),
    .core_ready (core_ready[11:8]),
    .core_data  (core_data[1535:1024]),
    .core_addr  (core_addr[143:96]),
    .xbs_valid  (xbs_valid[2]),
    .xbs_ready  (xbs_ready[2]),
    .xbs_flit   (xbs_flit[2]),
    .xbr_valid  (xbr_valid[2]),
    .xbr_ready  (xbr_ready[2]),
    .xbr_flit   (xbr_flit[2]),
    .drn_valid  (drn_valid[2]),
    .drn_ready  (drn_ready[2]),
    .drn_data   (drn_data[2]),
    .drn_addr   (drn_addr[2]),
    .ctl_start  (start_column[2]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[2])
  );

  rdu_slice u_slice_3 (
    .clk        (clk_column[3]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_6),
    .scan_out   (scan_slice_3),
    .core_valid (core_valid[15:12]),
    .core_ready (core_ready[15:12]),
    .core_data  (core_data[2047:1536]),
    .core_addr  (core_addr[191:144]),
    .xbs_valid  (xbs_valid[3]),
    .xbs_ready  (xbs_ready[3]),
    .xbs_flit   (xbs_flit[3]),
    .xbr_valid  (xbr_valid[3]),
    .xbr_ready  (xbr_ready[3]),
    .xbr_flit   (xbr_flit[3]),
    .drn_valid  (drn_valid[3]),
    .drn_ready  (drn_ready[3]),
    .drn_data   (drn_data[3]),
    .drn_addr   (drn_addr[3]),
    .ctl_start  (start_column[3]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[3])
  );

  rdu_slice u_slice_4 (
    .clk        (clk_column[0]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_0),
    .scan_out   (scan_slice_4),
    .core_valid (core_valid[19:16]),
    .core_ready (core_ready[19:16]),
    .core_data  (core_data[2559:2048]),
    .core_addr  (core_addr[239:192]),
    .xbs_valid  (xbs_valid[4]),
    .xbs_ready  (xbs_ready[4]),
    .xbs_flit   (xbs_flit[4]),
    .xbr_valid  (xbr_valid[4]),
    .xbr_ready  (xbr_ready[4]),
    .xbr_flit   (xbr_flit[4]),
    .drn_valid  (drn_valid[4]),
    .drn_ready  (drn_ready[4]),
    .drn_data   (drn_data[4]),
    .drn_addr   (drn_addr[4]),
    .ctl_start  (start_column[0]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[4])
  );

  rdu_slice u_slice_5 (
    .clk        (clk_column[1]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_1),
    .scan_out   (scan_slice_5),
    .core_valid (core_valid[23:20]),
    .core_ready (core_ready[23:20]),
    .core_data  (core_data[3071:2560]),
    .core_addr  (core_addr[287:240]),
    .xbs_valid  (xbs_valid[5]),
    .xbs_ready  (xbs_ready[5]),
    .xbs_flit   (xbs_flit[5]),
    .xbr_valid  (xbr_valid[5]),
    .xbr_ready  (xbr_ready[5]),
    .xbr_flit   (xbr_flit[5]),
    .drn_valid  (drn_valid[5]),
    .drn_ready  (drn_ready[5]),
    .drn_data   (drn_data[5]),
    .drn_addr   (drn_addr[5]),
    .ctl_start  (start_column[1]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[5])
  );

  rdu_slice u_slice_6 (
    .clk        (clk_column[2]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_2),
    .scan_out   (scan_slice_6),
    .core_valid (core_valid[27:24]),
    .core_ready (core_ready[27:24]),
    .core_data  (core_data[3583:3072]),
    .core_addr  (core_addr[335:288]),
    .xbs_valid  (xbs_valid[6]),
    .xbs_ready  (xbs_ready[6]),
    .xbs_flit   (xbs_flit[6]),
    .xbr_valid  (xbr_valid[6]),
    .xbr_ready  (xbr_ready[6]),
    .xbr_flit   (xbr_flit[6]),
    .drn_valid  (drn_valid[6]),
    .drn_ready  (drn_ready[6]),
    .drn_data   (drn_data[6]),
    .drn_addr   (drn_addr[6]),
    .ctl_start  (start_column[2]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[6])
  );

  rdu_slice u_slice_7 (
    .clk        (clk_column[3]),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_slice_3),
    .scan_out   (scan_slice_7),
    .core_valid (core_valid[31:28]),
    .core_ready (core_ready[31:28]),
    .core_data  (core_data[4095:3584]),
    .core_addr  (core_addr[383:336]),
    .xbs_valid  (xbs_valid[7]),
    .xbs_ready  (xbs_ready[7]),
    .xbs_flit   (xbs_flit[7]),
    .xbr_valid  (xbr_valid[7]),
    .xbr_ready  (xbr_ready[7]),
    .xbr_flit   (xbr_flit[7]),
    .drn_valid  (drn_valid[7]),
    .drn_ready  (drn_ready[7]),
    .drn_data   (drn_data[7]),
    .drn_addr   (drn_addr[7]),
    .ctl_start  (start_column[3]),
    .ctl_length (ctl_length),
    .ctl_error  (slice_error[7])
  );

  // The top's own scan segments are stitched in by the flow. The chains
  // return to the west edge on a wire from column 3, so scan_out is held
  // low outside the test modes: the return wire then carries no functional
  // path, and the tester pins stay quiet in functional mode.
  assign scan_out = scan_slice_7 & {8{test_mode}};

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  // Lane mask into and out of the crossbar
  // At two lanes every flit carries both lanes, so the mask is tied here.
  // The slice drives it from a constant, which its hardened timing view
  // cannot carry, and the crossbar registers would be left unclocked. The
  // receive side is tied as well, so that no register carries the constant
  // mask to the slices.
  logic [7:0][79:0] send_flit;
  logic [7:0][79:0] receive_flit;

  for (genvar source = 0; source < 8; source++) begin : gen_send_flit
    if (LANES == 2) begin : gen_both_lanes
      assign send_flit[source] = {xbs_flit[source][79:78], 2'b11, xbs_flit[source][75:0]};
      assign xbr_flit[source]  = {receive_flit[source][79:78], 2'b11, receive_flit[source][75:0]};
    end else begin : gen_one_lane
      assign send_flit[source] = xbs_flit[source];
      assign xbr_flit[source]  = receive_flit[source];
    end
  end

  rdu_crossbar u_crossbar (
    .clk_column    (clk_column),
    .rst_state     (column_rst_state),
    .rst_idle      (column_rst_idle),
    .scan_en       (scan_en),
    .start_column  (start_column),
    .send_valid    (xbs_valid),
    .send_ready    (xbs_ready),
    .send_flit     (send_flit),
    .receive_valid (xbr_valid),
    .receive_ready (xbr_ready),
    .receive_flit  (receive_flit)
  );

  // ---------------------------------------------------------------------------
  // Drain chain and L2 port
  // ---------------------------------------------------------------------------
  logic [27:0] l2_base_copy;

  rdu_drain_chain u_drain (
    .clk_column  (clk_column),
    .rst_state   (column_rst_state),
    .rst_idle    (column_rst_idle),
    .scan_en     (scan_en),
    .drain_valid (drn_valid),
    .drain_ready (drn_ready),
    .drain_data  (drn_data),
    .drain_addr  (drn_addr),
    .l2_base     (l2_base_copy),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_data     (l2_data),
    .l2_addr     (l2_addr)
  );

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  logic        start_request;
  logic [12:0] length;
  logic [27:0] l2_base;
  logic        job_active;
  logic        job_done;
  logic        job_error;
  logic        core_in_reset;

  rdu_job_ctrl u_job_ctrl (
    .clk_column    (clk_column),
    .rst_state     (column_rst_state[3]),
    .rst_idle      (column_rst_idle[3]),
    .start_request (start_request),
    .length        (length),
    .l2_base       (l2_base),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .slice_error   (slice_error),
    .start_column  (start_column),
    .ctl_length    (ctl_length),
    .l2_base_copy  (l2_base_copy),
    .job_active    (job_active),
    .job_done      (job_done),
    .job_error     (job_error),
    .core_in_reset (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite registers
  // ---------------------------------------------------------------------------
  rdu_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .clk           (clk_axi_domain),
    .rst_state     (axi_rst_state),
    .rst_idle      (axi_rst_idle),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .job_active    (job_active),
    .job_done      (job_done),
    .job_error     (job_error),
    .core_in_reset (core_in_reset),
    .start_request (start_request),
    .length        (length),
    .l2_base       (l2_base)
  );

endmodule

// ============================================================================
// rdu_accum.sv : receive port, accumulate engine and banks
// ============================================================================

module rdu_accum #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_state,
  input  logic                rst_idle,
  input  logic                scan_en,
  input  logic                ctl_start,

  input  logic                xbr_valid,
  output logic                xbr_ready,
  input  logic [79:0]         xbr_flit,

  input  logic                drain_room,
  output logic                drain_reserve,
  output logic                final_valid,
  output logic [LANES*32-1:0] final_sum,
  output logic [11:0]         final_word,
  output logic [1:0]          final_mask
);

  localparam int WIDTH = LANES * 32;

  localparam logic [WIDTH-1:0] NEG_ZERO = {LANES{32'h8000_0000}};

  // Compare key: word address and lane mask
  // At LANES = 1 the mask names the lane, so the lanes of a word never
  // wait for each other.
  function automatic logic [13:0] key(input logic [11:0] word, input logic [1:0] mask);
    return {word, mask};
  endfunction

  // ---------------------------------------------------------------------------
  // RX (edge 0): receive register, bank read address
  // ---------------------------------------------------------------------------

  logic        rx_valid;
  logic [79:0] rx_flit;
  logic        rx_leave;

  rdu_skid #(
    .WIDTH (80)
  ) u_receive (
    .clk       (clk),
    .rst_state (rst_state),
    .rst_idle  (rst_idle),
    .scan_en   (scan_en),
    .in_valid  (xbr_valid),
    .in_ready  (xbr_ready),
    .in_data   (xbr_flit),
    .out_valid (rx_valid),
    .out_ready (rx_leave),
    .out_data  (rx_flit)
  );

  logic [11:0] rx_word;
  logic [1:0]  rx_mask;
  logic        rx_granule_end;
  logic [13:0] rx_key;

  assign rx_word        = rx_flit[75:64];
  assign rx_mask        = rx_flit[77:76];
  assign rx_granule_end = rx_flit[78];
  assign rx_key         = key(rx_word, rx_mask);

  // Cluster of the flit in RX
  // Clusters arrive in turn, and each turn ends with a granule-end flag.
  logic [2:0] turn;
  logic       rx_first;
  logic       rx_final;

  assign rx_first = (turn == 3'd0);
  assign rx_final = (turn == 3'd7);

  always_ff @(posedge clk) begin
    if (rst_state | ctl_start) begin
      turn <= 3'd0;
    end else if (rx_leave & rx_granule_end) begin
      turn <= turn + 3'd1;
    end
  end

  // Hazard stall and drain reservation
  // A flit one or two cycles behind an earlier one of the same key would
  // read the bank before that sum is written or forwarded, so it waits.
  logic        m_valid;
  logic [13:0] m_key;
  logic        rd_valid;
  logic [13:0] rd_key;
  logic        hazard;
  logic        opens_beat;

  assign hazard        = (m_valid & (m_key == rx_key)) | (rd_valid & (rd_key == rx_key));
  assign opens_beat    = ~rx_word[0] & rx_mask[0];
  assign rx_leave      = rx_valid & ~hazard & (~rx_final | ~opens_beat | drain_room);
  assign drain_reserve = rx_leave & rx_final & opens_beat;

  // ---------------------------------------------------------------------------
  // Banks: read on leaving RX, write from WR
  // ---------------------------------------------------------------------------

  logic              read;
  logic [6:0]        read_row;
  logic [6:0]        write_row;
  logic [3:0]        bank_read;
  logic [3:0][63:0]  bank_data;
  logic [3:0]        bank_write;
  logic [11:0]       wr_word;
  logic [1:0]        wr_mask;
  logic [WIDTH-1:0]  wr_data;
  logic [63:0]       write_data;
  logic [63:0]       write_mask;

  assign read      = rx_leave & ~rx_first;
  assign read_row  = {rx_word[11:6], rx_word[2]};
  assign write_row = {wr_word[11:6], wr_word[2]};

  for (genvar b = 0; b < 4; b++) begin : gen_read
    assign bank_read[b] = read & (rx_word[1:0] == 2'(b));
  end

  assign write_data = {(64 / WIDTH){wr_data}};
  assign write_mask = {{32{wr_mask[1]}}, {32{wr_mask[0]}}};

  rdu_bank u_bank_0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .read_row   (read_row),
    .read_data  (bank_data[0]),
    .write      (bank_write[0]),
    .write_row  (write_row),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  rdu_bank u_bank_1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .read_row   (read_row),
    .read_data  (bank_data[1]),
    .write      (bank_write[1]),
    .write_row  (write_row),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  rdu_bank u_bank_2 (
    .clk        (clk),
    .read       (bank_read[2]),
    .read_row   (read_row),
    .read_data  (bank_data[2]),
    .write      (bank_write[2]),
    .write_row  (write_row),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  rdu_bank u_bank_3 (
    .clk        (clk),
    .read       (bank_read[3]),
    .read_row   (read_row),
    .read_data  (bank_data[3]),
    .write      (bank_write[3]),
    .write_row  (write_row),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // ---------------------------------------------------------------------------
  // M (edge 1): bank read in the macro
  // ---------------------------------------------------------------------------

  logic             m_clk;
  logic [11:0]      m_word;
  logic [1:0]       m_mask;
  logic             m_first;
  logic             m_final;
  logic [WIDTH-1:0] m_data;
  logic [WIDTH-1:0] rx_data;

  if (LANES == 2) begin : gen_rx_two
    assign rx_data = rx_flit[63:0];
  end else begin : gen_rx_one
    assign rx_data = rx_mask[1] ? rx_flit[63:32] : rx_flit[31:0];
  end

  rdu_clock_gate u_m_gate (
    .clk     (clk),
    .enable  (rx_leave),
    .scan_en (scan_en),
    .gclk    (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_word  <= rx_word;
    m_mask  <= rx_mask;
    m_first <= rx_first;
    m_final <= rx_final;
    m_data  <= rx_data;
  end

  assign m_key = key(m_word, m_mask);

  // ---------------------------------------------------------------------------
  // RD (edge 2): bank data
  // ---------------------------------------------------------------------------

  logic             rd_clk;
  logic             rd_bank_clk;
  logic [11:0]      rd_word;
  logic [1:0]       rd_mask;
  logic             rd_first;
  logic             rd_final;
  logic [WIDTH-1:0] rd_data;
  logic [63:0]      rd_bank;

  rdu_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (m_valid),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  rdu_clock_gate u_rd_bank_gate (
    .clk     (clk),
    .enable  (m_valid & ~m_first),
    .scan_en (scan_en),
    .gclk    (rd_bank_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_word  <= m_word;
    rd_mask  <= m_mask;
    rd_first <= m_first;
    rd_final <= m_final;
    rd_data  <= m_data;
  end

  always_ff @(posedge rd_bank_clk) begin
    rd_bank <= bank_data[m_word[1:0]];
  end

  assign rd_key = key(rd_word, rd_mask);

  // ---------------------------------------------------------------------------
  // SEL: operand select into OP (edge 3)
  // ---------------------------------------------------------------------------

  // Sources, most recent first
  logic             res_valid;
  logic [11:0]      res_word;
  logic [1:0]       res_mask;
  logic             res_final;
  logic [WIDTH-1:0] res_sum;
  logic             res_write;
  logic             wr_valid;
  logic             h1_valid;
  logic [11:0]      h1_word;
  logic [1:0]       h1_mask;
  logic [WIDTH-1:0] h1_data;
  logic             h2_valid;
  logic [11:0]      h2_word;
  logic [1:0]       h2_mask;
  logic [WIDTH-1:0] h2_data;
  logic             hit_res;
  logic             hit_wr;
  logic             hit_h1;
  logic             hit_h2;
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] operand;

  assign res_write = res_valid & ~res_final;
  assign hit_res   = res_write & (key(res_word, res_mask) == rd_key);
  assign hit_wr    = wr_valid & (key(wr_word, wr_mask) == rd_key);
  assign hit_h1    = h1_valid & (key(h1_word, h1_mask) == rd_key);
  assign hit_h2    = h2_valid & (key(h2_word, h2_mask) == rd_key);

  if (LANES == 2) begin : gen_stored_two
    assign stored = rd_bank;
  end else begin : gen_stored_one
    assign stored = rd_mask[1] ? rd_bank[63:32] : rd_bank[31:0];
  end

  // Cluster 0 adds to -0.0, which replaces the stale bank word.
  always_comb begin
    if (rd_first) begin
      operand = NEG_ZERO;
    end else if (hit_res) begin
      operand = res_sum;
    end else if (hit_wr) begin
      operand = wr_data;
    end else if (hit_h1) begin
      operand = h1_data;
    end else if (hit_h2) begin
      operand = h2_data;
    end else begin
      operand = stored;
    end
  end

  logic             op_clk;
  logic             op_valid;
  logic [11:0]      op_word;
  logic [1:0]       op_mask;
  logic             op_final;
  logic [WIDTH-1:0] op_a;
  logic [WIDTH-1:0] op_b;

  rdu_clock_gate u_op_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_word  <= rd_word;
    op_mask  <= rd_mask;
    op_final <= rd_final;
    op_a     <= operand;
    op_b     <= rd_data;
  end

  // ---------------------------------------------------------------------------
  // AD (edge 4) and RES (edge 5): FP32 add
  // ---------------------------------------------------------------------------

  logic        ad_clk;
  logic        res_clk;
  logic        ad_valid;
  logic [11:0] ad_word;
  logic [1:0]  ad_mask;
  logic        ad_final;

  rdu_clock_gate u_ad_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .gclk    (ad_clk)
  );

  rdu_clock_gate u_res_gate (
    .clk     (clk),
    .enable  (ad_valid),
    .scan_en (scan_en),
    .gclk    (res_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rdu_fp32_add u_add (
      .mid_clk (ad_clk),
      .sum_clk (res_clk),
      .a       (op_a[32*lane +: 32]),
      .b       (op_b[32*lane +: 32]),
      .sum     (res_sum[32*lane +: 32])
    );
  end

  always_ff @(posedge ad_clk) begin
    ad_word  <= op_word;
    ad_mask  <= op_mask;
    ad_final <= op_final;
  end

  always_ff @(posedge res_clk) begin
    res_word  <= ad_word;
    res_mask  <= ad_mask;
    res_final <= ad_final;
  end

  // Cluster 7 sums leave for the drain path instead of the banks.
  assign final_valid = res_valid & res_final;
  assign final_sum   = res_sum;
  assign final_word  = res_word;
  assign final_mask  = res_mask;

  // ---------------------------------------------------------------------------
  // WR (edge 6), bank write at edge 7, history H1 and H2
  // ---------------------------------------------------------------------------

  logic wr_clk;
  logic h1_clk;
  logic h2_clk;

  rdu_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (res_write),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  rdu_clock_gate u_h1_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (h1_clk)
  );

  rdu_clock_gate u_h2_gate (
    .clk     (clk),
    .enable  (h1_valid),
    .scan_en (scan_en),
    .gclk    (h2_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_word <= res_word;
    wr_mask <= res_mask;
    wr_data <= res_sum;
  end

  always_ff @(posedge h1_clk) begin
    h1_word <= wr_word;
    h1_mask <= wr_mask;
    h1_data <= wr_data;
  end

  always_ff @(posedge h2_clk) begin
    h2_word <= h1_word;
    h2_mask <= h1_mask;
    h2_data <= h1_data;
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_state) begin
      m_valid    <= 1'b0;
      rd_valid   <= 1'b0;
      op_valid   <= 1'b0;
      ad_valid   <= 1'b0;
      res_valid  <= 1'b0;
      wr_valid   <= 1'b0;
      h1_valid   <= 1'b0;
      h2_valid   <= 1'b0;
      bank_write <= 4'd0;
    end else begin
      m_valid   <= rx_leave;
      rd_valid  <= m_valid;
      op_valid  <= rd_valid;
      ad_valid  <= op_valid;
      res_valid <= ad_valid;
      wr_valid  <= res_write;
      h1_valid  <= wr_valid;
      h2_valid  <= h1_valid;
      for (int b = 0; b < 4; b++) begin
        bank_write[b] <= res_write & (res_word[1:0] == 2'(b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Distances 1 and 2 wait in RX, so they never reach the operand select.
  always_ff @(posedge clk) begin
    if (!rst_state && rd_valid) begin
      assert (!(op_valid && (key(op_word, op_mask) == rd_key)));
      assert (!(ad_valid && (key(ad_word, ad_mask) == rd_key)));
    end
  end

endmodule

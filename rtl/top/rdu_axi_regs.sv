// ============================================================================
// rdu_axi_regs.sv : AXI4-Lite register file of the AXI domain
// ============================================================================

module rdu_axi_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_state,
  input  logic        rst_idle,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,
  input  logic        job_active,
  input  logic        job_done,
  input  logic        job_error,
  input  logic        core_in_reset,
  output logic        start_request,
  output logic [12:0] length,
  output logic [27:0] l2_base
);

  localparam logic [11:0] OFFSET_CTRL       = 12'h000;
  localparam logic [11:0] OFFSET_STATUS     = 12'h004;
  localparam logic [11:0] OFFSET_LENGTH     = 12'h008;
  localparam logic [11:0] OFFSET_L2_BASE    = 12'h00c;
  localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h010;
  localparam logic [11:0] OFFSET_INFO       = 12'h014;

  // ---------------------------------------------------------------------------
  // Channel handshakes
  // ---------------------------------------------------------------------------
  // A write is applied on the edge after both AW and W have been taken, and a
  // read on the edge after AR. The ready outputs stay low while a response
  // is pending, so neither waits on its response channel. A read and a write
  // accepted on the same edge are applied on the same edge, and the read
  // returns the register values from before the write.
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        b_pending;
  logic        r_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_perform;
  logic        read_perform;

  assign axi_awready = ~aw_held & ~b_pending & ~rst_idle;
  assign axi_wready  = ~w_held & ~b_pending & ~rst_idle;
  assign axi_bvalid  = b_pending & ~rst_idle;
  assign axi_arready = ~ar_held & ~r_pending & ~rst_idle;
  assign axi_rvalid  = r_pending & ~rst_idle;

  assign write_perform = aw_held & w_held;
  assign read_perform  = ar_held;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (axi_awvalid & axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_perform) begin
        aw_held <= 1'b0;
      end
      if (axi_wvalid & axi_wready) begin
        w_held <= 1'b1;
      end else if (write_perform) begin
        w_held <= 1'b0;
      end
      if (write_perform) begin
        b_pending <= 1'b1;
      end else if (axi_bvalid & axi_bready) begin
        b_pending <= 1'b0;
      end
      if (axi_arvalid & axi_arready) begin
        ar_held <= 1'b1;
      end else if (read_perform) begin
        ar_held <= 1'b0;
      end
      if (read_perform) begin
        r_pending <= 1'b1;
      end else if (axi_rvalid & axi_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-domain levels
  // ---------------------------------------------------------------------------
  // The clocks are synchronous, so the levels are sampled directly.
  logic active_seen;
  logic done_seen;
  logic error_seen;
  logic core_reset_seen;

  always_ff @(posedge clk) begin
    if (rst_state) begin
      active_seen     <= 1'b0;
      done_seen       <= 1'b0;
      error_seen      <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      active_seen     <= job_active;
      done_seen       <= job_done;
      error_seen      <= job_error;
      core_reset_seen <= core_in_reset;
    end
  end

  // A START stays pending until the core domain shows the job or resets
  logic start_pending;
  logic status_busy;

  assign status_busy = ~core_reset_seen & (start_pending | active_seen);

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_ctrl;
  logic write_status;
  logic write_length;
  logic write_base;
  logic write_irq_status;
  logic write_info;
  logic write_mapped;
  logic start_write;
  logic length_valid;
  logic start_allowed;
  logic write_error;
  logic write_apply;
  logic start_accept;

  assign write_ctrl       = write_address == OFFSET_CTRL;
  assign write_status     = write_address == OFFSET_STATUS;
  assign write_length     = write_address == OFFSET_LENGTH;
  assign write_base       = write_address == OFFSET_L2_BASE;
  assign write_irq_status = write_address == OFFSET_IRQ_STATUS;
  assign write_info       = write_address == OFFSET_INFO;
  assign write_mapped     = write_ctrl | write_status | write_length | write_base
                          | write_irq_status | write_info;

  // START needs an idle job, the core domain out of reset and an even
  // LENGTH from 2 to 4096. A START on the edge where the core-in-reset level
  // first arrives is refused too, since the core domain would drop it.
  assign start_write   = write_ctrl & write_strobe[0] & write_data[0];
  assign length_valid  = ~length[0] & (length != 13'd0) & (~length[12] | (length[11:0] == 12'd0));
  assign start_allowed = ~status_busy & ~core_reset_seen & ~core_in_reset & length_valid;
  assign write_error   = ~write_mapped | (start_write & ~start_allowed);
  assign write_apply   = write_perform & ~write_error;
  assign start_accept  = write_apply & start_write;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Job settings, byte by byte
  always_ff @(posedge clk) begin
    if (rst_state) begin
      length  <= 13'd0;
      l2_base <= 28'd0;
    end else if (write_apply) begin
      if (write_length & write_strobe[0]) begin
        length[7:0] <= write_data[7:0];
      end
      if (write_length & write_strobe[1]) begin
        length[12:8] <= write_data[12:8];
      end
      if (write_base & write_strobe[0]) begin
        l2_base[3:0] <= write_data[7:4];
      end
      if (write_base & write_strobe[1]) begin
        l2_base[11:4] <= write_data[15:8];
      end
      if (write_base & write_strobe[2]) begin
        l2_base[19:12] <= write_data[23:16];
      end
      if (write_base & write_strobe[3]) begin
        l2_base[27:20] <= write_data[31:24];
      end
    end
  end

  // Start request and busy
  always_ff @(posedge clk) begin
    if (rst_state) begin
      start_request <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      start_request <= start_accept;
      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (job_active | core_in_reset) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Interrupt enable, events and interrupt
  // A set on the same edge as a write-one-to-clear wins. The interrupt is
  // registered from the next values, so it follows the bits without delay.
  logic irq_enable;
  logic aborted;
  logic done_event;
  logic irq_enable_next;
  logic aborted_next;
  logic done_event_next;
  logic aborted_set;
  logic aborted_clear;
  logic done_event_set;
  logic done_event_clear;

  assign aborted_set      = core_in_reset & ~core_reset_seen & status_busy;
  assign aborted_clear    = write_apply & write_status & write_strobe[0] & write_data[3];
  assign done_event_set   = job_done & ~done_seen;
  assign done_event_clear = write_apply & write_irq_status & write_strobe[0] & write_data[0];

  assign aborted_next    = aborted_set | (aborted & ~aborted_clear);
  assign done_event_next = done_event_set | (done_event & ~done_event_clear);

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_apply & write_ctrl & write_strobe[0]) begin
      irq_enable_next = write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_state) begin
      irq_enable <= 1'b0;
      aborted    <= 1'b0;
      done_event <= 1'b0;
      axi_irq    <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      aborted    <= aborted_next;
      done_event <= done_event_next;
      axi_irq    <= irq_enable_next & (done_event_next | aborted_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_address)
      OFFSET_CTRL: begin
        read_value[1] = irq_enable;
      end
      OFFSET_STATUS: begin
        read_value[4:0] = {core_reset_seen, aborted, error_seen, done_seen, status_busy};
      end
      OFFSET_LENGTH: begin
        read_value[12:0] = length;
      end
      OFFSET_L2_BASE: begin
        read_value[31:4] = l2_base;
      end
      OFFSET_IRQ_STATUS: begin
        read_value[0] = done_event;
      end
      OFFSET_INFO: begin
        read_value[1:0] = 2'(LANES);
        read_value[7:4] = 4'd7;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  // Responses
  logic [31:0] read_data;
  logic        read_resp_error;
  logic        write_resp_error;

  always_ff @(posedge clk) begin
    if (read_perform) begin
      read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_state) begin
      read_resp_error  <= 1'b0;
      write_resp_error <= 1'b0;
    end else begin
      if (read_perform) begin
        read_resp_error <= read_error;
      end
      if (write_perform) begin
        write_resp_error <= write_error;
      end
    end
  end

  assign axi_rdata = read_data;
  assign axi_rresp = {read_resp_error, 1'b0};
  assign axi_bresp = {write_resp_error, 1'b0};

endmodule

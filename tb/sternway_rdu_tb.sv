// ============================================================================
// sternway_rdu_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sternway_rdu_tb;

  import rdu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int PORTS        = 32;
  localparam int CLUSTERS     = 8;
  localparam int MAX_WORDS    = 4096;
  localparam int MAX_BEATS    = MAX_WORDS / 2;
  localparam int MAX_ELEMENTS = 2 * MAX_WORDS;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_LENGTH     = 12'h008;
  localparam logic [11:0] REG_L2_BASE    = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_INFO       = 12'h014;

  localparam int ST_BUSY       = 0;
  localparam int ST_DONE       = 1;
  localparam int ST_ERROR      = 2;
  localparam int ST_ABORTED    = 3;
  localparam int ST_CORE_RESET = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // minimum reset lengths, in cycles of the own clock
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN  = 4;

  // First edge, counted from the assertion of a reset input, at which the
  // ports behind it must be idle (interface specification, section 6.3).
  localparam int CORE_READY_IDLE_EDGE = 6;
  localparam int L2_IDLE_EDGE         = 4;
  localparam int AXI_IDLE_EDGE        = 3;

  // A transfer offered right after a reset rises completes on the fourth
  // edge, because ready is driven high on the third.
  localparam int FIRST_ACCESS_EDGE = 4;

  // Under Verilator a write from a task that resumes on a clock edge is seen
  // by the design at that same edge, so tasks sample at the edge and drive
  // this much later.
  localparam real DRIVE_SKEW_NS = 0.05;

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_SLVERR,
    EXPECT_ANY
  } expect_t;

  typedef enum int {
    DATA_RANDOM,
    DATA_WIDE,
    DATA_SPECIAL,
    DATA_ZERO
  } data_kind_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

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
  // Bench state
  // ---------------------------------------------------------------------------

  string       test_name;
  int unsigned seed;
  rdu_random   rng;
  bit          failed;
  real         period_ns;
  int          core_high_ps;
  int          core_low_ps;
  bit          core_clock_on;
  bit          test_clock_on;
  bit          test_clock_dead;
  longint      core_cycle;
  longint      axi_cycle;

  // checks are judged only after a reset has acted
  bit          core_checks;
  bit          axi_checks;
  int          core_reset_edges;
  int          axi_reset_edges;
  int          core_reset_count;
  int          axi_reset_count;
  longint      core_release_cycle;
  longint      axi_release_cycle;

  // The RTL's own assertions hold from the first core reset on. From a random
  // start (gate-level runs of the top, with the slices as RTL) the slices'
  // reset-state registers may read low until the core reset has passed their
  // synchronizers, so the assertions are switched on at the edge at which a
  // core reset must have acted on the ports.
  initial begin : design_assertions
    $assertoff;
    wait (core_reset_edges >= CORE_READY_IDLE_EDGE);
    $asserton;
  end

  // job data
  logic [31:0] core_value   [PORTS][MAX_ELEMENTS];
  logic [11:0] beat_addr    [PORTS][MAX_BEATS];
  logic [31:0] expect_value [MAX_ELEMENTS];
  int          prepared_length;
  bit          prepared_error;

  // core drivers
  bit          drive_enable;
  int          drive_beats;
  bit          drive_drop;
  int          drive_next    [PORTS];
  int          drive_wait    [PORTS];
  int unsigned stall_percent [PORTS];
  int unsigned start_delay   [PORTS];
  int unsigned last_delay    [PORTS];

  // L2 sink
  int unsigned l2_ready_percent;
  bit          l2_block;
  bit          l2_hold;
  logic [127:0] l2_hold_data;
  logic [31:0] l2_hold_addr;

  // job as seen at the ports
  bit          job_live;
  bit          job_maybe;
  int          job_length;
  int          job_beats;
  logic [31:0] job_base;
  bit          job_error_expected;
  bit          job_finished;
  int          beats_taken   [PORTS];
  int          l2_count;
  bit          l2_seen       [MAX_BEATS];
  int          last_word_by_home [CLUSTERS];
  longint      job_ready_cycle;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      last_l2_cycle;
  longint      core_handshakes;

  // AXI master and register shadows
  int          axi_epoch;
  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  bit          b_hold;
  logic [1:0]  b_hold_resp;
  bit          r_hold;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  logic [12:0] shadow_length;
  logic [12:0] length_before_reset;
  logic [31:0] base_before_reset;
  logic [31:0] shadow_base;
  bit          irq_en_shadow;
  bit          irq_known;
  bit          done_event_shadow;
  bit          aborted_shadow;
  bit          aborted_expected;
  bit          aborted_known;
  longint      irq_change_cycle;
  longint      last_ar_core_cycle;
  longint      last_accept_axi_cycle;
  int          same_edge_count;
  bit          axi_write_together;
  bit          accepted_in_reset;
  longint      core_release_axi_cycle;
  bit          irq_previous;
  longint      irq_rise_cycle;
  logic [31:0] add_vectors  [8192];
  logic [31:0] tree_vectors [4096];

  // test-mode phase watch
  bit          phase_watch = 1'b0;
  real         phase_origin;
  logic [31:0] ready_previous;
  logic [31:0] ready_rose;
  logic [4:0]  axi_previous;
  int          axi_changes;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.3f ns (clk_core cycle %0d): %s", $realtime, core_cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_axi toggles on every rising edge of clk_core, so its rising edges
  // fall on every other clk_core rising edge in the same time step
  initial begin : clock_core
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    #1;
    forever begin
      if (core_clock_on) begin
        clk_core = 1'b1;
        clk_axi  = ~clk_axi;
      end
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin : clock_test
    clk_test   = 1'b0;
    clk_test_q = 1'b0;
    #0.01;
    forever begin
      wait (test_clock_on);
      if (test_clock_dead) begin
        #5.0;
      end else begin
        clk_test = 1'b1;
        #1.25;
        clk_test_q = 1'b1;
        #1.25;
        clk_test = 1'b0;
        #1.25;
        clk_test_q = 1'b0;
        #1.25;
      end
    end
  end

  // Scan enable rule
  // The tester changes scan_en only in the first of two dead cycles, test
  // periods without test clock pulses, so the change lies at least one phase
  // step after the last test clock edge and at least seven before the next.
  // The scan_enable constraints time its paths on that rule.
  real last_test_edge_ns    = -1.0e9;
  real last_scan_en_edge_ns = -1.0e9;

  // The clocks' first levels at time 0 are no edges.
  always @(clk_test or clk_test_q) begin : scan_enable_rule_clocks
    if ($realtime > 0) begin
      if (test_mode === 1'b1 && $realtime - last_scan_en_edge_ns < 8.75)
        fail($sformatf("test clock edge %0.3f ns after a scan_en change, expected at least 8.750 ns",
                       $realtime - last_scan_en_edge_ns));
      last_test_edge_ns = $realtime;
    end
  end

  always @(scan_en) begin : scan_enable_rule_changes
    if (test_mode === 1'b1 && $realtime - last_test_edge_ns < 1.25)
      fail($sformatf("scan_en changed %0.3f ns after a test clock edge, expected at least 1.250 ns",
                     $realtime - last_test_edge_ns));
    last_scan_en_edge_ns = $realtime;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_axi)
    axi_cycle <= axi_cycle + 1;

  // ---------------------------------------------------------------------------
  // Reset generators
  // ---------------------------------------------------------------------------

  // assertion and release at a random point inside the cycle, away from edges
  task automatic off_edge_delay();
    #((core_high_ps / 10 + rng.below(core_high_ps * 8 / 10)) / 1000.0);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_axi_cycles(input int cycles);
    repeat (cycles) @(posedge clk_axi);
  endtask

  task automatic assert_core_reset();
    if (job_live && l2_count < job_beats)
      aborted_expected = 1'b1;
    else if (job_live || job_maybe)
      aborted_known = 1'b0;
    job_live        = 1'b0;
    job_maybe       = 1'b0;
    irq_known       = 1'b0;
    rst_core_n      = 1'b0;
    core_reset_count++;
  endtask

  task automatic release_core_reset();
    rst_core_n             = 1'b1;
    core_release_cycle     = core_cycle;
    core_release_axi_cycle = axi_cycle;
    drive_drop         = 1'b1;
  endtask

  task automatic assert_axi_reset();
    rst_axi_n = 1'b0;
    axi_epoch++;
    axi_reset_count++;
    length_before_reset = shadow_length;
    base_before_reset   = shadow_base;
    shadow_length    = '0;
    shadow_base      = '0;
    irq_en_shadow    = 1'b0;
    irq_known        = 1'b0;
    irq_change_cycle = axi_cycle;
    aborted_expected = 1'b0;
    aborted_known    = 1'b1;
  endtask

  // the AXI master drops whatever it holds when the reset ends
  task automatic release_axi_reset();
    rst_axi_n         = 1'b1;
    axi_epoch++;
    axi_release_cycle = axi_cycle;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    off_edge_delay();
    assert_core_reset();
    wait_core_cycles(cycles);
    off_edge_delay();
    release_core_reset();
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(posedge clk_axi);
    off_edge_delay();
    assert_axi_reset();
    wait_axi_cycles(cycles);
    off_edge_delay();
    release_axi_reset();
  endtask

  task automatic pulse_both_resets(input int core_cycles, input int axi_cycles);
    @(posedge clk_axi);
    off_edge_delay();
    assert_core_reset();
    assert_axi_reset();
    fork
      begin
        wait_core_cycles(core_cycles);
        off_edge_delay();
        release_core_reset();
      end
      begin
        wait_axi_cycles(axi_cycles);
        off_edge_delay();
        release_axi_reset();
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Core side: drivers, L2 sink and port checks
  // ---------------------------------------------------------------------------

  task automatic check_result_beat();
    logic [31:0]  offset;
    int           word;
    int           beat;
    int           home;
    logic [127:0] expected;

    offset = l2_addr - job_base;
    if (offset[3:0] != 4'h0 || offset >= 32'(8 * job_length))
      fail($sformatf("L2 beat at address %h is outside the job (L2_BASE %h, LENGTH %0d)",
                     l2_addr, job_base, job_length));
    word = int'(offset >> 3);
    beat = word / 2;
    home = (word >> 3) & 7;
    if (l2_seen[beat])
      fail($sformatf("L2 beat for word %0d arrived twice", word));
    if (word <= last_word_by_home[home])
      fail($sformatf("L2 beat for word %0d of home slice %0d follows word %0d", word, home,
                     last_word_by_home[home]));
    expected = {expect_value[2 * word + 3], expect_value[2 * word + 2],
                expect_value[2 * word + 1], expect_value[2 * word]};
    if (l2_data !== expected)
      fail($sformatf("L2 beat for word %0d: data %h, expected %h", word, l2_data, expected));
    l2_seen[beat]           = 1'b1;
    last_word_by_home[home] = word;
    l2_count++;
    last_l2_cycle = core_cycle;
  endtask

  task automatic check_core_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (core_ready[p]) begin
        if (!job_live && !job_maybe)
          fail($sformatf("core_ready[%0d] high while no job is active", p));
        if (beats_taken[p] >= job_beats)
          fail($sformatf("core_ready[%0d] high after the port took its %0d beats", p, job_beats));
        if (job_ready_cycle < 0)
          job_ready_cycle = core_cycle;
      end
      if (core_valid[p] && core_ready[p]) begin
        if (job_maybe) begin
          job_live  = 1'b1;
          job_maybe = 1'b0;
        end
        beats_taken[p]++;
        core_handshakes++;
        if (first_accept_cycle < 0)
          first_accept_cycle = core_cycle;
        last_accept_cycle = core_cycle;

      end
    end

    if (l2_hold && !(l2_valid && l2_data === l2_hold_data && l2_addr === l2_hold_addr))
      fail($sformatf("L2 beat %h at %h changed or was withdrawn before l2_ready",
                     l2_hold_data, l2_hold_addr));
    if (l2_valid) begin
      if (!job_live && !job_maybe)
        fail("l2_valid high while no job is active");
      if (l2_count >= job_beats)
        fail($sformatf("l2_valid high after all %0d result beats were taken", job_beats));
      if (l2_ready)
        check_result_beat();
    end
    l2_hold      = l2_valid && !l2_ready;
    l2_hold_data = l2_data;
    l2_hold_addr = l2_addr;
  endtask

  function automatic logic [127:0] beat_data(input int p, input int beat);
    return {core_value[p][4 * beat + 3], core_value[p][4 * beat + 2],
            core_value[p][4 * beat + 1], core_value[p][4 * beat]};
  endfunction

  task automatic drive_cores();
    bit accepted;

    for (int p = 0; p < PORTS; p++) begin
      accepted = core_valid[p] && core_ready[p];
      if (drive_drop) begin
        accepted       = 1'b0;
        core_valid[p] <= 1'b0;
        drive_next[p]  = 0;
        drive_wait[p]  = int'(start_delay[p]);
      end
      if (accepted) begin
        drive_next[p]++;
        if (drive_next[p] == drive_beats - 1)
          drive_wait[p] = int'(last_delay[p]);
      end

      if (core_valid[p] && !accepted && !drive_drop) begin
        // hold the offered beat
      end else if (drive_enable && drive_next[p] < drive_beats && drive_wait[p] == 0
                   && !rng.chance(stall_percent[p])) begin
        core_valid[p]             <= 1'b1;
        core_data[128 * p +: 128] <= beat_data(p, drive_next[p]);
        core_addr[12 * p +: 12]   <= beat_addr[p][drive_next[p]];
      end else begin
        if (drive_wait[p] > 0)
          drive_wait[p]--;
        core_valid[p]             <= 1'b0;
        core_data[128 * p +: 128] <= {4{32'(core_cycle) ^ 32'hA5C3_0F00 ^ 32'(p)}};
        core_addr[12 * p +: 12]   <= 12'(core_cycle) ^ 12'hFFF;
      end
    end
    drive_drop = 1'b0;
  endtask

  always @(posedge clk_core) begin : core_side
    int k;

    if (!rst_core_n) begin
      k = core_reset_edges + 1;
      core_reset_edges <= k;
      if (core_checks) begin
        if (k >= CORE_READY_IDLE_EDGE && core_ready != '0)
          fail($sformatf("core_ready %h at clk_core edge %0d of a core reset", core_ready, k));
        if (k >= L2_IDLE_EDGE && l2_valid)
          fail($sformatf("l2_valid high at clk_core edge %0d of a core reset", k));
      end
      l2_hold = 1'b0;
    end else begin
      core_reset_edges <= 0;
      if (core_checks)
        check_core_ports();
      drive_cores();
    end

    if (l2_block)
      l2_ready <= 1'b0;
    else
      l2_ready <= rng.chance(l2_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // AXI side: port checks and interrupt
  // ---------------------------------------------------------------------------

  always @(posedge clk_axi) begin : axi_side
    int k;

    if (!rst_axi_n) begin
      k = axi_reset_edges + 1;
      axi_reset_edges <= k;
      if (axi_checks) begin
        if (k >= AXI_IDLE_EDGE && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
          fail($sformatf("AXI handshake output high at clk_axi edge %0d of an AXI reset", k));
        if (k >= AXI_IDLE_EDGE + 2 && axi_irq)
          fail($sformatf("axi_irq high at clk_axi edge %0d of an AXI reset", k));
      end
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      b_hold   = 1'b0;
      r_hold   = 1'b0;
    end else begin
      axi_reset_edges <= 0;
      if (axi_checks) begin
        if (axi_bvalid && (aw_count <= b_count || w_count <= b_count))
          fail("axi_bvalid high with no write outstanding");
        if (axi_rvalid && ar_count <= r_count)
          fail("axi_rvalid high with no read outstanding");
        if (axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR)
          fail($sformatf("axi_bresp %b is neither OKAY nor SLVERR", axi_bresp));
        if (axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR)
          fail($sformatf("axi_rresp %b is neither OKAY nor SLVERR", axi_rresp));
        if (b_hold && !(axi_bvalid && axi_bresp === b_hold_resp))
          fail("write response changed or was withdrawn before axi_bready");
        if (r_hold && !(axi_rvalid && axi_rresp === r_hold_resp && axi_rdata === r_hold_data))
          fail("read response changed or was withdrawn before axi_rready");
        if (axi_cycle - irq_change_cycle >= 2) begin
          if (!irq_en_shadow && axi_irq)
            fail("axi_irq high while IRQ_EN is 0");
          if (irq_known && axi_irq !== (irq_en_shadow && (done_event_shadow || aborted_shadow)))
            fail($sformatf("axi_irq %b, expected IRQ_EN %b AND (DONE_EVENT %b OR ABORTED %b)",
                           axi_irq, irq_en_shadow, done_event_shadow, aborted_shadow));
        end
      end
      if (axi_awvalid && axi_awready)
        aw_count++;
      if (axi_wvalid && axi_wready)
        w_count++;
      if (axi_bvalid && axi_bready)
        b_count++;
      if (axi_arvalid && axi_arready)
        ar_count++;
      if (axi_rvalid && axi_rready)
        r_count++;
      if (axi_irq && !irq_previous)
        irq_rise_cycle = axi_cycle;
      irq_previous = axi_irq;
      b_hold      = axi_bvalid && !axi_bready;
      b_hold_resp = axi_bresp;
      r_hold      = axi_rvalid && !axi_rready;
      r_hold_resp = axi_rresp;
      r_hold_data = axi_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  task automatic arm_job(input bit definite, input logic [12:0] length, input logic [31:0] base);
    job_length         = int'(length);
    job_beats          = job_length / 2;
    job_base           = base;
    job_error_expected = prepared_error;
    job_live           = definite;
    job_maybe          = !definite;
    job_finished       = 1'b0;
    l2_count           = 0;
    job_ready_cycle    = -1;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    last_l2_cycle      = -1;
    irq_known          = 1'b0;
    for (int p = 0; p < PORTS; p++)
      beats_taken[p] = 0;
    for (int i = 0; i < MAX_BEATS; i++)
      l2_seen[i] = 1'b0;
    for (int h = 0; h < CLUSTERS; h++)
      last_word_by_home[h] = -1;
    if (prepared_length != job_length)
      fail($sformatf("bench error: job of LENGTH %0d started with data prepared for %0d",
                     job_length, prepared_length));
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // effect of an accepted write on the bench's copy of the registers
  task automatic apply_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input bit start_ok);
    logic [31:0] mask;
    logic [31:0] value;

    mask = strobe_mask(strb);
    case (addr)
      REG_CTRL: begin
        if (strb[0] && (!data[0] || start_ok) && irq_en_shadow != data[1]) begin
          irq_en_shadow    = data[1];
          irq_change_cycle = axi_cycle;
        end
      end
      REG_STATUS: begin
        if (strb[0] && data[ST_ABORTED]) begin
          aborted_shadow   = 1'b0;
          aborted_expected = 1'b0;
          irq_change_cycle = axi_cycle;
        end
      end
      REG_LENGTH: begin
        value         = ({19'b0, shadow_length} & ~mask) | (data & mask);
        shadow_length = value[12:0];
      end
      REG_L2_BASE: begin
        value       = (shadow_base & ~mask) | (data & mask);
        shadow_base = {value[31:4], 4'b0};
      end
      REG_IRQ_STATUS: begin
        if (strb[0] && data[0]) begin
          done_event_shadow = 1'b0;
          irq_change_cycle  = axi_cycle;
        end
      end
      default: ;
    endcase
  endtask

  function automatic bit start_allowed();
    return !job_live && !job_maybe && shadow_length[0] == 1'b0 && shadow_length >= 2
           && shadow_length <= 4096;
  endfunction

  // Offers AW and W in either order or together. A write of START arms the
  // job at the edge that accepts it, because core_ready may rise before the
  // response arrives. Returns completed = 0 when an AXI reset cut it off.
  task automatic write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input expect_t expect_resp, output logic [1:0] resp,
                                output bit completed, output longint accept_cycle);
    int   epoch;
    int   aw_delay;
    int   w_delay;
    int   waited;
    bit   aw_done;
    bit   w_done;
    bit   aw_now;
    bit   w_now;
    bit   b_now;
    bit          is_start;
    logic [12:0] start_length;
    logic [31:0] start_base;

    epoch        = axi_epoch;
    accept_cycle = -1;
    // registers keep their values until the AXI reset has been synchronized
    start_length = rst_axi_n ? shadow_length : length_before_reset;
    start_base   = rst_axi_n ? shadow_base : base_before_reset;
    completed = 1'b0;
    resp      = 2'bxx;
    aw_done   = 1'b0;
    w_done    = 1'b0;
    is_start  = addr == REG_CTRL && strb[0] && data[0];
    case (axi_write_together ? 0 : rng.below(4))
      0: begin aw_delay = 0; w_delay = 0; end
      1: begin aw_delay = 0; w_delay = int'(rng.between(1, 3)); end
      2: begin aw_delay = int'(rng.between(1, 3)); w_delay = 0; end
      default: begin aw_delay = 0; w_delay = 0; end
    endcase
    #(DRIVE_SKEW_NS);
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_awvalid = aw_delay == 0;
    axi_wvalid  = w_delay == 0;
    waited      = 0;

    while (!(aw_done && w_done)) begin
      @(posedge clk_axi);
      aw_now = axi_awvalid && axi_awready;
      w_now  = axi_wvalid && axi_wready;
      if (axi_epoch != epoch) begin
        // a START taken while the AXI reset is being synchronized may or may not run
        if (is_start && (aw_done || aw_now) && (w_done || w_now) && rst_core_n)
          arm_job(1'b0, start_length, start_base);
        return;
      end
      aw_done = aw_done || aw_now;
      w_done  = w_done || w_now;
      if (aw_done && w_done) begin
        accept_cycle          = axi_cycle;
        accepted_in_reset     = !rst_axi_n;
        last_accept_axi_cycle = axi_cycle;
        if (is_start) begin
          // a START taken while the core domain is in reset can't start a job
          if (rst_core_n && expect_resp == EXPECT_OKAY)
            arm_job(1'b1, start_length, start_base);
          else if (rst_core_n && expect_resp == EXPECT_ANY)
            arm_job(1'b0, start_length, start_base);
          irq_known = 1'b0;
        end else if (rst_axi_n) begin
          apply_write(addr, data, strb, 1'b0);
        end
      end
      #(DRIVE_SKEW_NS);
      waited++;
      if (aw_now)
        axi_awvalid = 1'b0;
      if (w_now)
        axi_wvalid = 1'b0;
      if (!aw_done && waited == aw_delay)
        axi_awvalid = 1'b1;
      if (!w_done && waited == w_delay)
        axi_wvalid = 1'b1;
      if (waited > 200)
        fail($sformatf("write to %h not accepted within 200 clk_axi cycles", addr));
    end

    axi_bready = rng.chance(70);
    waited     = 0;
    forever begin
      @(posedge clk_axi);
      b_now = axi_bvalid && axi_bready;
      if (axi_epoch != epoch)
        return;
      if (b_now)
        resp = axi_bresp;
      #(DRIVE_SKEW_NS);
      if (b_now) begin
        axi_bready = 1'b0;
        break;
      end
      axi_bready = rng.chance(70);
      waited++;
      if (waited > 200)
        fail($sformatf("no write response for %h within 200 clk_axi cycles", addr));
    end
    completed = 1'b1;

    if (expect_resp == EXPECT_OKAY && resp != OKAY)
      fail($sformatf("write of %h to %h answered %b, expected OKAY", data, addr, resp));
    if (expect_resp == EXPECT_SLVERR && resp != SLVERR)
      fail($sformatf("write of %h to %h answered %b, expected SLVERR", data, addr, resp));

    if (is_start) begin
      if (resp == OKAY) begin
        if (job_maybe) begin
          job_live  = 1'b1;
          job_maybe = 1'b0;
        end
        apply_write(addr, data, strb, 1'b1);
      end else begin
        if (expect_resp == EXPECT_ANY && job_live)
          fail("START answered SLVERR, yet the core ports took beats");
        job_maybe = 1'b0;
      end
      irq_change_cycle = axi_cycle;
    end
  endtask

  task automatic read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit completed, output longint accept_cycle);
    int epoch;
    int waited;
    bit ar_now;
    bit r_now;

    epoch        = axi_epoch;
    accept_cycle = -1;
    completed    = 1'b0;
    data         = 'x;
    resp      = 2'bxx;
    #(DRIVE_SKEW_NS);
    axi_araddr  = addr;
    axi_arvalid = 1'b1;
    waited      = 0;
    forever begin
      @(posedge clk_axi);
      ar_now = axi_arvalid && axi_arready;
      if (axi_epoch != epoch)
        return;
      if (ar_now) begin
        accept_cycle       = axi_cycle;
        last_ar_core_cycle = core_cycle;
      end
      #(DRIVE_SKEW_NS);
      if (ar_now) begin
        axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > 200)
        fail($sformatf("read of %h not accepted within 200 clk_axi cycles", addr));
    end

    axi_rready = rng.chance(70);
    waited     = 0;
    forever begin
      @(posedge clk_axi);
      r_now = axi_rvalid && axi_rready;
      if (axi_epoch != epoch)
        return;
      if (r_now) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      #(DRIVE_SKEW_NS);
      if (r_now) begin
        axi_rready = 1'b0;
        break;
      end
      axi_rready = rng.chance(70);
      waited++;
      if (waited > 200)
        fail($sformatf("no read data for %h within 200 clk_axi cycles", addr));
    end
    completed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Services
  // ---------------------------------------------------------------------------

  // Tasks are inlined at every call by Verilator, so each long sequence runs once
  // in a process of its own. A caller posts its arguments, raises the request
  // count and waits until the service has caught up.
  int          write_request;
  int          write_served;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  expect_t     write_expect;
  logic [1:0]  write_resp;
  bit          write_completed;
  longint      write_accept_cycle;
  int          read_request;
  int          read_served;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  bit          read_completed;
  longint      read_accept_cycle;
  int          job_end_request;
  int          job_end_served;
  int          job_end_timeout;
  int          reset_request;
  int          reset_served;
  int          reset_kind;
  int          reset_core_length;
  int          reset_axi_length;
  bit          reset_probe;

  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input expect_t expect_resp, output logic [1:0] resp,
                                output bit completed, output longint accept_cycle);
    write_addr   = addr;
    write_data   = data;
    write_strb   = strb;
    write_expect = expect_resp;
    write_request++;
    wait (write_served == write_request);
    resp         = write_resp;
    completed    = write_completed;
    accept_cycle = write_accept_cycle;
  endtask

  task automatic axi_read_full(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit completed, output longint accept_cycle);
    read_addr = addr;
    read_request++;
    wait (read_served == read_request);
    data         = read_data;
    resp         = read_resp;
    completed    = read_completed;
    accept_cycle = read_accept_cycle;
  endtask

  task automatic wait_job_end(input int timeout_cycles);
    job_end_timeout = timeout_cycles;
    job_end_request++;
    wait (job_end_served == job_end_request);
  endtask

  // the short delay keeps the services from reading the counts before they are set
  initial begin : write_service
    #0.01;
    forever begin
      wait (write_served != write_request);
      write_body(write_addr, write_data, write_strb, write_expect, write_resp, write_completed,
                 write_accept_cycle);
      write_served = write_request;
    end
  end

  initial begin : read_service
    #0.01;
    forever begin
      wait (read_served != read_request);
      read_body(read_addr, read_data, read_resp, read_completed, read_accept_cycle);
      read_served = read_request;
    end
  end

  initial begin : job_end_service
    #0.01;
    forever begin
      wait (job_end_served != job_end_request);
      job_end_body(job_end_timeout);
      job_end_served = job_end_request;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input expect_t expect_resp);
    logic [1:0] resp;
    bit         completed;
    longint     accept_cycle;
    axi_write_full(addr, data, strb, expect_resp, resp, completed, accept_cycle);
    if (!completed)
      fail($sformatf("write to %h cut off by an AXI reset", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         completed;
    longint     accept_cycle;
    axi_read_full(addr, data, resp, completed, accept_cycle);
    if (!completed)
      fail($sformatf("read of %h cut off by an AXI reset", addr));
    if (resp != OKAY)
      fail($sformatf("read of %h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] random_value(input data_kind_t kind);
    int unsigned pick;
    case (kind)
      DATA_RANDOM:
        return rng.near(127, 12);
      DATA_WIDE:
        return rng.chance(5) ? {rng.next() >= 32'h8000_0000, 31'b0} : rng.near(127, 60);
      DATA_SPECIAL: begin
        pick = rng.below(1000);
        if (pick < 20)
          return {rng.next() >= 32'h8000_0000, 8'h00, 23'(rng.next())};
        if (pick < 40)
          return {rng.next() >= 32'h8000_0000, 31'b0};
        if (pick < 42)
          return {rng.next() >= 32'h8000_0000, 8'hFF, 23'b0};
        if (pick < 43)
          return {rng.next() >= 32'h8000_0000, 8'hFF, 23'(rng.next() | 1)};
        if (pick < 60)
          return rng.near(252, 2);
        if (pick < 80)
          return rng.near(3, 2);
        return rng.near(127, 30);
      end
      default:
        return FP_NEG_ZERO;
    endcase
  endfunction

  task automatic set_stalls(input int unsigned percent, input int unsigned delay_spread);
    for (int p = 0; p < PORTS; p++) begin
      stall_percent[p] = percent;
      start_delay[p]   = delay_spread == 0 ? 0 : rng.below(delay_spread + 1);
      last_delay[p]    = 0;
    end
  endtask

  task automatic prepare_job(input int length, input data_kind_t kind);
    if (rst_core_n && core_valid != '0)
      fail("bench error: new job data while a core still offers a beat");
    prepared_length = length;
    prepared_error  = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 2 * length; e++)
        core_value[p][e] = random_value(kind);
      for (int i = 0; i < length / 2; i++)
        beat_addr[p][i] = 12'(2 * i);
      drive_next[p] = 0;
      drive_wait[p] = int'(start_delay[p]);
    end
    drive_beats  = length / 2;
    drive_enable = 1'b1;
  endtask

  // cluster trees, then the clusters in order 0 to 7 from -0.0
  task automatic compute_expected();
    logic [31:0] sum;
    prepared_error = 1'b0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < prepared_length / 2; i++)
        if (beat_addr[p][i] != 12'(2 * i))
          prepared_error = 1'b1;
    for (int e = 0; e < 2 * prepared_length; e++) begin
      sum = FP_NEG_ZERO;
      for (int c = 0; c < CLUSTERS; c++)
        sum = fp32_add(sum, fp32_tree(core_value[4 * c][e], core_value[4 * c + 1][e],
                                      core_value[4 * c + 2][e], core_value[4 * c + 3][e]));
      expect_value[e] = sum;
    end
  endtask

  task automatic configure(input int length, input logic [31:0] base);
    axi_write(REG_LENGTH, 32'(length), 4'hF, EXPECT_OKAY);
    axi_write(REG_L2_BASE, base, 4'hF, EXPECT_OKAY);
  endtask

  task automatic start_job(input expect_t expect_resp);
    axi_write(REG_CTRL, {30'b0, irq_en_shadow, 1'b1}, 4'h1, expect_resp);
  endtask

  function automatic logic [31:0] random_base();
    return {4'(rng.next()), 12'(rng.next()), 16'h0} | {16'b0, 12'(rng.next()), 4'b0};
  endfunction

  task automatic check_running_status(input logic [31:0] status);
    if (status[ST_CORE_RESET])
      fail("CORE_RESET reads 1 with the core domain out of reset");
    if (status[ST_BUSY] && status[ST_DONE] && job_ready_cycle >= 0
        && last_ar_core_cycle > job_ready_cycle + 16)
      fail("DONE still reads 1 after the core domain took the new job");
    if (status[ST_BUSY] && status[ST_ERROR] && !job_error_expected && job_ready_cycle >= 0
        && last_ar_core_cycle > job_ready_cycle + 16)
      fail("ERROR reads 1 in a job without an address error");
    if (aborted_known && status[ST_ABORTED] != aborted_expected)
      fail($sformatf("ABORTED reads %b, expected %b", status[ST_ABORTED], aborted_expected));
    if (status[31:5] != 0)
      fail($sformatf("STATUS reads %h, bits 31:5 must be 0", status));
  endtask

  // polls STATUS until BUSY falls, then checks the outcome and DONE_EVENT
  task automatic job_end_body(input int timeout_cycles);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint      started;

    if (job_finished || !job_live)
      fail("bench error: waiting for the end of a job that was not started");
    started = axi_cycle;
    forever begin
      axi_read(REG_STATUS, status);
      check_running_status(status);
      if (!status[ST_BUSY])
        break;
      if (axi_cycle - started > timeout_cycles)
        fail($sformatf("job of LENGTH %0d still BUSY after %0d clk_axi cycles, %0d of %0d result beats",
                       job_length, timeout_cycles, l2_count, job_beats));
      wait_axi_cycles(int'(rng.below(6)));
    end

    if (!status[ST_DONE])
      fail($sformatf("BUSY fell without DONE (STATUS %h)", status));
    if (l2_count != job_beats)
      fail($sformatf("STATUS shows DONE with %0d of %0d result beats taken by L2", l2_count, job_beats));
    if (status[ST_ERROR] != job_error_expected)
      fail($sformatf("ERROR reads %b at the end of the job, expected %b", status[ST_ERROR],
                     job_error_expected));
    for (int p = 0; p < PORTS; p++)
      if (beats_taken[p] != job_beats)
        fail($sformatf("core port %0d took %0d beats, expected %0d", p, beats_taken[p], job_beats));
    job_finished = 1'b1;
    job_live     = 1'b0;

    axi_read(REG_IRQ_STATUS, irq_status);
    if (irq_status != 32'h1)
      fail($sformatf("IRQ_STATUS reads %h after the job, expected DONE_EVENT", irq_status));
    done_event_shadow = 1'b1;
    aborted_shadow    = status[ST_ABORTED];
    aborted_known     = 1'b1;
    aborted_expected  = status[ST_ABORTED];
    irq_known         = 1'b1;
    irq_change_cycle  = axi_cycle;
    wait_axi_cycles(2);
    axi_write(REG_IRQ_STATUS, 32'h1, 4'h1, EXPECT_OKAY);
    read_expect(REG_IRQ_STATUS, 32'h0, "DONE_EVENT after W1C");
  endtask

  task automatic run_job(input int length, input logic [31:0] base, input data_kind_t kind);
    prepare_job(length, kind);
    compute_expected();
    configure(length, base);
    start_job(EXPECT_OKAY);
    wait_job_end(40 * length + 2000);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------

  task automatic init_bench();
    failed           = 1'b0;
    core_cycle       = 0;
    axi_cycle        = 0;
    core_clock_on    = 1'b1;
    test_clock_on    = 1'b0;
    test_clock_dead  = 1'b0;
    core_checks      = 1'b1;
    axi_checks       = 1'b1;
    core_reset_edges = 0;
    axi_reset_edges  = 0;
    core_reset_count = 0;
    axi_reset_count  = 0;
    core_release_cycle = 0;
    axi_release_cycle  = 0;

    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    core_valid  = '0;
    core_data   = '0;
    core_addr   = '0;
    l2_ready    = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;

    prepared_length  = 0;
    prepared_error   = 1'b0;
    drive_enable     = 1'b0;
    drive_beats      = 0;
    drive_drop       = 1'b0;
    l2_ready_percent = 100;
    l2_block         = 1'b0;
    l2_hold          = 1'b0;
    l2_hold_data     = '0;
    l2_hold_addr     = '0;
    for (int p = 0; p < PORTS; p++) begin
      drive_next[p]    = 0;
      drive_wait[p]    = 0;
      stall_percent[p] = 0;
      start_delay[p]   = 0;
      last_delay[p]    = 0;
      beats_taken[p]   = 0;
    end

    job_live           = 1'b0;
    job_maybe          = 1'b0;
    job_length         = 0;
    job_beats          = 0;
    job_base           = '0;
    job_error_expected = 1'b0;
    job_finished       = 1'b1;
    l2_count           = 0;
    job_ready_cycle    = -1;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    last_l2_cycle      = -1;
    core_handshakes    = 0;
    for (int i = 0; i < MAX_BEATS; i++)
      l2_seen[i] = 1'b0;
    for (int h = 0; h < CLUSTERS; h++)
      last_word_by_home[h] = -1;

    axi_epoch         = 0;
    aw_count          = 0;
    w_count           = 0;
    b_count           = 0;
    ar_count          = 0;
    r_count           = 0;
    b_hold            = 1'b0;
    b_hold_resp       = OKAY;
    r_hold            = 1'b0;
    r_hold_resp       = OKAY;
    r_hold_data       = '0;
    shadow_length     = '0;
    shadow_base       = '0;
    length_before_reset = '0;
    base_before_reset   = '0;
    irq_en_shadow     = 1'b0;
    irq_known         = 1'b0;
    done_event_shadow = 1'b0;
    aborted_shadow    = 1'b0;
    aborted_expected  = 1'b0;
    aborted_known     = 1'b1;
    irq_change_cycle  = 0;
    last_ar_core_cycle    = 0;
    last_accept_axi_cycle = 0;
    same_edge_count       = 0;
    write_request         = 0;
    write_served          = 0;
    read_request          = 0;
    read_served           = 0;
    job_end_request       = 0;
    job_end_served        = 0;
    reset_request         = 0;
    reset_served          = 0;
    axi_write_together    = 1'b0;
    accepted_in_reset     = 1'b0;
    core_release_axi_cycle = 0;
    irq_previous          = 1'b0;
    irq_rise_cycle        = -1;
    phase_watch           = 1'b0;
    phase_origin          = 0.0;
    ready_rose            = '0;
    axi_changes           = 0;
  endtask

  // both resets from time zero, released apart at random points
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    axi_epoch++;
    fork
      begin
        wait_core_cycles(4 * CORE_RESET_MIN);
        off_edge_delay();
        release_core_reset();
      end
      begin
        wait_axi_cycles(4 * AXI_RESET_MIN + int'(rng.below(3)));
        off_edge_delay();
        release_axi_reset();
      end
    join
    wait_axi_cycles(4);
    check_reset_values("after both resets");
  endtask

  task automatic check_reset_values(input string when);
    read_expect(REG_CTRL, 32'h0, {"CTRL ", when});
    read_expect(REG_STATUS, 32'h0, {"STATUS ", when});
    read_expect(REG_LENGTH, 32'h0, {"LENGTH ", when});
    read_expect(REG_L2_BASE, 32'h0, {"L2_BASE ", when});
    read_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
    done_event_shadow = 1'b0;
    aborted_shadow    = 1'b0;
    aborted_expected  = 1'b0;
    aborted_known     = 1'b1;
    irq_known         = 1'b1;
    irq_change_cycle  = axi_cycle;
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] info;
    axi_read(REG_INFO, info);
    lanes = int'(info[1:0]);
    if (info[7:4] != 4'd7 || info[31:8] != 0 || info[3:2] != 0 || !(lanes == 1 || lanes == 2))
      fail($sformatf("INFO reads %h, expected LANES 1 or 2 and 7 in bits 7:4", info));
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  // Sustained job with every core valid and L2 always ready. The figure is
  // element accumulations over the whole unit (8 clusters x 2*LENGTH
  // elements) per 1,000 clk_core cycles, taken from the first to the last
  // accepted core beat. The power window (steady_start_ns, steady_end_ns]
  // holds the steady cycles in which every port is checked at full rate.
  task automatic test_workload();
    localparam int STEADY_CYCLES = 3000;
    int     lanes;
    int     length;
    int     steady_beats [PORTS];
    longint window;
    longint limit;
    real    rate;
    real    steady_start;
    real    steady_end;

    power_on_reset();
    read_lanes(lanes);
    length = MAX_WORDS;
    set_stalls(0, 0);
    l2_ready_percent = 100;
    prepare_job(length, DATA_RANDOM);
    compute_expected();
    configure(length, random_base());
    start_job(EXPECT_OKAY);

    // steady state: every port takes a beat each 4/LANES cycles
    while (first_accept_cycle < 0)
      @(posedge clk_core);
    wait_core_cycles(300);
    steady_start = $realtime;
    for (int p = 0; p < PORTS; p++)
      steady_beats[p] = beats_taken[p];
    wait_core_cycles(STEADY_CYCLES);
    steady_end = $realtime;
    for (int p = 0; p < PORTS; p++)
      if (beats_taken[p] - steady_beats[p] < STEADY_CYCLES * lanes / 4 - 2)
        fail($sformatf("port %0d took %0d beats in %0d steady cycles, expected %0d", p,
                       beats_taken[p] - steady_beats[p], STEADY_CYCLES, STEADY_CYCLES * lanes / 4));
    wait_job_end(40 * length);

    window = last_accept_cycle - first_accept_cycle;
    rate   = 1000.0 * real'(CLUSTERS * 2 * length) / real'(window);
    $display("FIGURE accumulations_per_kcycle %0d", longint'(rate));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE steady_start_ns %0.3f", steady_start);
    $display("FIGURE steady_end_ns %0.3f", steady_end);
    note($sformatf("sustained window %0d clk_core cycles for %0d beats per port", window, length / 2));

    // the clusters settle about 56 cycles apart
    limit = longint'((length / 2 - 1) * 4 / lanes + 72);
    if (window > limit)
      fail($sformatf("core beats took %0d cycles, limit %0d", window, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------

  task automatic launch_job(input int length, input logic [31:0] base, input data_kind_t kind);
    prepare_job(length, kind);
    compute_expected();
    configure(length, base);
    start_job(EXPECT_OKAY);
  endtask

  task automatic wait_port_beats(input int beats);
    longint started;
    started = core_cycle;
    while (beats_taken[0] < beats) begin
      @(posedge clk_core);
      if (core_cycle - started > 20 * beats + 2000)
        fail($sformatf("port 0 took %0d of %0d beats", beats_taken[0], beats));
    end
  endtask

  task automatic wait_l2_beats(input int beats);
    longint started;
    started = core_cycle;
    while (l2_count < beats) begin
      @(posedge clk_core);
      if (core_cycle - started > 40 * beats + 2000)
        fail($sformatf("L2 took %0d of %0d result beats", l2_count, beats));
    end
  endtask

  task automatic set_irq_enable(input bit enable);
    axi_write(REG_CTRL, {30'b0, enable, 1'b0}, 4'h1, EXPECT_OKAY);
  endtask

  // a read offered in the first cycle after rst_axi_n rises
  task automatic first_read_after_axi_reset(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          completed;
    longint      accept_cycle;
    longint      edge_index;

    axi_read_full(addr, data, resp, completed, accept_cycle);
    if (!completed)
      fail("read after an AXI reset was cut off");
    edge_index = accept_cycle - axi_release_cycle + 1;
    if (edge_index != FIRST_ACCESS_EDGE)
      fail($sformatf("read offered right after the AXI reset was accepted at clk_axi edge %0d", edge_index));
    if (resp != OKAY || data !== expected)
      fail($sformatf("read of %h right after the AXI reset gave %h (%b), expected %h", addr, data, resp,
                     expected));
  endtask

  task automatic read_status_after_core_reset(output logic [31:0] status);
    for (int i = 0; i < 16; i++) begin
      axi_read(REG_STATUS, status);
      if (!status[ST_CORE_RESET])
        return;
    end
    fail("CORE_RESET still reads 1 long after rst_core_n rose");
  endtask

  // START as soon as the AXI domain lets it, right after a core reset
  task automatic start_after_core_reset();
    logic [1:0] resp;
    bit         completed;
    longint     accept_cycle;

    for (int attempt = 0; attempt < 16; attempt++) begin
      axi_write_full(REG_CTRL, {30'b0, irq_en_shadow, 1'b1}, 4'h1, EXPECT_ANY, resp, completed, accept_cycle);
      if (!completed)
        fail("START after a core reset was cut off");
      if (resp == OKAY)
        return;
      if (accept_cycle > core_release_axi_cycle + 8)
        fail($sformatf("START refused %0d clk_axi cycles after the core reset ended",
                       accept_cycle - core_release_axi_cycle));
    end
    fail("START refused after a core reset");
  endtask

  task automatic clear_aborted();
    logic [31:0] status;
    axi_write(REG_STATUS, 32'h8, 4'h1, EXPECT_OKAY);
    axi_read(REG_STATUS, status);
    if (status[ST_ABORTED])
      fail("ABORTED still reads 1 after W1C");
  endtask

  // ---------------------------------------------------------------------------
  // Run: shift
  // ---------------------------------------------------------------------------

  // Test-mode clock phases
  // Each column's clock and the AXI domain clock rise a fixed time after a
  // clk_test rising edge: column k on phase 3-k, the AXI domain on phase 0.
  // Phases 0 and 1 are clk_test and clk_test_q, phases 2 and 3 their inversions.
  localparam real TEST_PERIOD_NS     = 5.0;
  localparam real TEST_DRIVE_NS      = 0.6;
  localparam real PHASE_TOLERANCE_NS = 0.01;
  localparam real AXI_EDGE_NS        = 0.0;
  localparam int  TEST_WAIT_CYCLES   = 20;

  function automatic real column_edge_ns(input int column);
    return TEST_PERIOD_NS * real'(3 - column) / 4.0;
  endfunction

  task automatic check_phase(input string what, input real expected_ns);
    real offset;
    offset = $realtime - phase_origin;
    offset = offset - TEST_PERIOD_NS * $floor(offset / TEST_PERIOD_NS);
    if (offset > TEST_PERIOD_NS - PHASE_TOLERANCE_NS)
      offset = offset - TEST_PERIOD_NS;
    if (offset < expected_ns - PHASE_TOLERANCE_NS || offset > expected_ns + PHASE_TOLERANCE_NS)
      fail($sformatf("%s changed %0.3f ns after a clk_test rising edge in test mode, expected %0.3f ns",
                     what, offset, expected_ns));
  endtask

  always @(core_ready) begin : column_phase_watch
    for (int p = 0; p < PORTS; p++) begin
      if (phase_watch && core_ready[p] !== ready_previous[p]) begin
        check_phase($sformatf("core_ready[%0d] (column %0d)", p, (p / 4) % 4), column_edge_ns((p / 4) % 4));
        if (core_ready[p] === 1'b1)
          ready_rose[p] = 1'b1;
      end
    end
    ready_previous = core_ready;
  end

  always @(axi_awready or axi_wready or axi_bvalid or axi_arready or axi_rvalid) begin : axi_phase_watch
    if (phase_watch && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== axi_previous) begin
      check_phase("an AXI handshake output", AXI_EDGE_NS);
      axi_changes++;
    end
    axi_previous = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  end

  // AXI write on clk_test, AW and W together
  task automatic test_mode_write(input logic [11:0] addr, input logic [31:0] data);
    bit         aw_done;
    bit         w_done;
    bit         b_now;
    logic [1:0] resp;
    int         waited;

    @(posedge clk_test);
    #(TEST_DRIVE_NS);
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    resp        = 2'bxx;
    waited      = 0;
    forever begin
      @(posedge clk_test);
      aw_done = aw_done || (axi_awvalid && axi_awready);
      w_done  = w_done || (axi_wvalid && axi_wready);
      b_now   = axi_bvalid && axi_bready;
      if (b_now)
        resp = axi_bresp;
      #(TEST_DRIVE_NS);
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      if (b_now) begin
        axi_bready = 1'b0;
        break;
      end
      waited++;
      if (waited > TEST_WAIT_CYCLES)
        fail($sformatf("test mode: write to %h not answered within %0d clk_test cycles", addr, TEST_WAIT_CYCLES));
    end
    if (resp != OKAY)
      fail($sformatf("test mode: write of %h to %h answered %b, expected OKAY", data, addr, resp));
  endtask

  // A job started in test mode opens every core port on its column's phase.
  // The resets act directly in test mode, and the test clocks clear the
  // registers while they are low.
  task automatic check_test_phases();
    scan_en    = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    repeat (4) @(posedge clk_test);
    phase_origin = $realtime;
    #(TEST_DRIVE_NS);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    #(TEST_DRIVE_NS);
    ready_rose  = '0;
    axi_changes = 0;
    phase_watch = 1'b1;

    repeat (8) @(posedge clk_test);
    test_mode_write(REG_LENGTH, 32'd2);
    test_mode_write(REG_L2_BASE, 32'h0);
    test_mode_write(REG_CTRL, 32'h1);
    repeat (8) @(posedge clk_test);
    #(TEST_DRIVE_NS);

    phase_watch = 1'b0;
    if (ready_rose != '1)
      fail($sformatf("test mode: core_ready of ports %h did not rise after START", ~ready_rose));
    if (axi_changes == 0)
      fail("test mode: no AXI handshake output changed");
    note($sformatf("test mode: %0d core ports opened on their column phases, %0d AXI output changes on phase 0",
                   $countones(ready_rose), axi_changes));
  endtask

  // Shift windows
  // The window (shift_start_ns, shift_end_ns] holds +shift_cycles whole test
  // periods of shift and nothing else. Until the pattern has passed a chain,
  // its flops carry their start state, and from all 0 an inverting chain
  // toggles every flop on every edge, so a power window opens only after
  // +shift_fill periods that load the longest chain.
  localparam int SHIFT_CYCLES_DEFAULT = 400;
  localparam int SHIFT_CYCLES_MOST    = 20000;

  task automatic test_shift();
    int  shift_fill;
    int  shift_cycles;
    real shift_start;
    real shift_end;

    if (!$value$plusargs("shift_fill=%d", shift_fill))
      shift_fill = 0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = SHIFT_CYCLES_DEFAULT;
    if (shift_fill < 0 || shift_cycles < 1 || shift_fill + shift_cycles > SHIFT_CYCLES_MOST)
      fail($sformatf("+shift_fill=%0d +shift_cycles=%0d out of range: a window of at least 1 cycle, %0d in all",
                     shift_fill, shift_cycles, SHIFT_CYCLES_MOST));

    // synchronizers are bypassed in test mode, so the reset inputs stay high
    core_checks   = 1'b0;
    axi_checks    = 1'b0;
    core_clock_on = 1'b0;
    rst_core_n    = 1'b1;
    rst_axi_n     = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    #10;
    test_clock_on = 1'b1;
    for (int cycle = 0; cycle < shift_fill + shift_cycles; cycle++) begin
      @(posedge clk_test);
      if (cycle == shift_fill)
        shift_start = $realtime;
      #(TEST_DRIVE_NS);
      scan_in = 8'(rng.next());
    end

    // the window ends on a phase 0 edge, still in shift, and scan_en falls
    // in the first of two dead cycles after that period
    @(posedge clk_test);
    shift_end = $realtime;
    #(TEST_DRIVE_NS);
    test_clock_dead = 1'b1;
    #(TEST_PERIOD_NS);
    scan_en = 1'b0;
    #(TEST_PERIOD_NS);
    test_clock_dead = 1'b0;
    check_test_phases();
    test_clock_on = 1'b0;
    #10;
    test_mode = 1'b0;
    $display("FIGURE shift_start_ns %0.3f", shift_start);
    $display("FIGURE shift_end_ns %0.3f", shift_end);
    note($sformatf("shift window %0.3f to %0.3f ns, %0d test periods after %0d", shift_start, shift_end,
                   shift_cycles, shift_fill));

    // functional again
    rst_core_n    = 1'b0;
    rst_axi_n     = 1'b0;
    core_checks   = 1'b1;
    axi_checks    = 1'b1;
    core_clock_on = 1'b1;
    power_on_reset();
    set_stalls(20, 6);
    l2_ready_percent = 75;
    run_job(96, random_base(), DATA_RANDOM);
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  typedef enum int {
    RESET_CORE,
    RESET_AXI,
    RESET_BOTH
  } reset_kind_t;

  // A job is cut by one or both resets. The next job's first beat is offered
  // in the first cycle after the core reset, and a read in the first cycle
  // after the AXI reset.
  task automatic reset_body(input reset_kind_t kind, input int core_length, input int axi_length,
                              input bit probe);
    int          length;
    int          next_length;
    int          progress;
    logic [31:0] status;
    logic [31:0] base;
    longint      asserted;

    length = 2 * int'(rng.between(48, 400));
    set_stalls(rng.below(40), rng.below(10));
    l2_ready_percent = rng.between(50, 100);
    launch_job(length, random_base(), DATA_RANDOM);
    progress = int'(rng.between(1, length / 2 - 8));
    wait_port_beats(progress);

    next_length = 2 * int'(rng.between(1, 64));
    base        = random_base();
    @(posedge clk_axi);
    off_edge_delay();
    asserted = core_cycle;
    if (kind != RESET_AXI)
      assert_core_reset();
    if (kind != RESET_CORE)
      assert_axi_reset();
    if (kind != RESET_AXI) begin
      set_stalls(0, 0);
      prepare_job(next_length, DATA_RANDOM);
      compute_expected();
    end

    fork
      if (kind != RESET_AXI) begin
        if (probe) begin
          wait_core_cycles(12);
          axi_read(REG_STATUS, status);
          if (!status[ST_CORE_RESET] || status[ST_BUSY] || !status[ST_ABORTED])
            fail($sformatf("STATUS %h during a core reset: expected CORE_RESET and ABORTED, no BUSY",
                           status));
          axi_write(REG_CTRL, {30'b0, irq_en_shadow, 1'b1}, 4'h1, EXPECT_SLVERR);
          while (core_cycle < asserted + core_length)
            @(posedge clk_core);
        end else begin
          wait_core_cycles(core_length);
        end
        off_edge_delay();
        release_core_reset();
        if (kind == RESET_CORE)
          axi_read(REG_STATUS, status);
      end
      if (kind != RESET_CORE) begin
        wait_axi_cycles(axi_length);
        off_edge_delay();
        release_axi_reset();
        first_read_after_axi_reset(REG_CTRL, 32'h0);
      end
    join

    if (kind == RESET_AXI) begin
      read_expect(REG_LENGTH, 32'h0, "LENGTH after an AXI reset");
      read_expect(REG_L2_BASE, 32'h0, "L2_BASE after an AXI reset");
      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after an AXI reset in a job");
      axi_read(REG_STATUS, status);
      if (!status[ST_BUSY] && l2_count != job_beats)
        fail($sformatf("STATUS %h after an AXI reset in a running job", status));
      done_event_shadow = 1'b0;
      aborted_shadow    = 1'b0;
      set_irq_enable(1'b1);
      wait_job_end(40 * length + 2000);
      return;
    end

    read_status_after_core_reset(status);
    if (kind == RESET_CORE) begin
      if (status[ST_BUSY] || status[ST_ABORTED] != 1'b1)
        fail($sformatf("STATUS %h after a core reset in a job, expected ABORTED and no BUSY", status));
    end else begin
      if (status != 32'h0)
        fail($sformatf("STATUS %h after both resets, expected 0", status));
      read_expect(REG_CTRL, 32'h0, "CTRL after both resets");
      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
      aborted_expected = 1'b0;
      done_event_shadow = 1'b0;
      aborted_shadow    = 1'b0;
      set_irq_enable(1'b1);
    end
    configure(next_length, base);
    start_after_core_reset();
    wait_job_end(40 * next_length + 2000);
    if (kind == RESET_CORE)
      clear_aborted();
  endtask

  task automatic reset_in_job(input reset_kind_t kind, input int core_length, input int axi_length,
                              input bit probe);
    reset_kind        = int'(kind);
    reset_core_length = core_length;
    reset_axi_length  = axi_length;
    reset_probe       = probe;
    reset_request++;
    wait (reset_served == reset_request);
  endtask

  initial begin : reset_service
    #0.01;
    forever begin
      wait (reset_served != reset_request);
      reset_body(reset_kind_t'(reset_kind), reset_core_length, reset_axi_length, reset_probe);
      reset_served = reset_request;
    end
  end

  task automatic axi_reset_after_done();
    logic [31:0] status;
    set_stalls(10, 4);
    l2_ready_percent = 90;
    run_job(32, random_base(), DATA_RANDOM);
    pulse_axi_reset(AXI_RESET_MIN);
    wait_axi_cycles(4);
    axi_read(REG_STATUS, status);
    if (status != 32'h2)
      fail($sformatf("STATUS %h after an AXI reset that followed a finished job, expected DONE", status));
    read_expect(REG_IRQ_STATUS, 32'h1, "DONE_EVENT after an AXI reset with DONE high");
    axi_write(REG_IRQ_STATUS, 32'h1, 4'h1, EXPECT_OKAY);
    read_expect(REG_IRQ_STATUS, 32'h0, "DONE_EVENT after W1C");
    done_event_shadow = 1'b0;
    aborted_shadow    = 1'b0;
    irq_known         = 1'b1;
    irq_change_cycle  = axi_cycle;
  endtask

  // an AXI write is in flight when the AXI reset falls
  task automatic axi_reset_in_transfer();
    logic [1:0] resp;
    bit         completed;
    longint     accept_cycle;
    set_stalls(10, 4);
    l2_ready_percent = 90;
    launch_job(256, random_base(), DATA_RANDOM);
    wait_port_beats(20);
    fork
      axi_write_full(REG_L2_BASE, random_base(), 4'hF, EXPECT_ANY, resp, completed, accept_cycle);
      begin
        off_edge_delay();
        assert_axi_reset();
        wait_axi_cycles(AXI_RESET_MIN);
        off_edge_delay();
        release_axi_reset();
        first_read_after_axi_reset(REG_L2_BASE, 32'h0);
      end
    join
    set_irq_enable(1'b1);
    wait_job_end(20000);
  endtask

  task automatic test_resets();
    power_on_reset();
    set_irq_enable(1'b1);

    reset_in_job(RESET_CORE, CORE_RESET_MIN, 0, 1'b0);
    reset_in_job(RESET_CORE, 40, 0, 1'b1);
    reset_in_job(RESET_AXI, 0, AXI_RESET_MIN, 1'b0);
    axi_reset_after_done();
    axi_reset_in_transfer();
    reset_in_job(RESET_BOTH, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);

    // random starts and lengths
    for (int i = 0; i < 6; i++) begin
      case (rng.below(3))
        0: reset_in_job(RESET_CORE, CORE_RESET_MIN + int'(rng.below(6)), 0, 1'b0);
        1: reset_in_job(RESET_AXI, 0, AXI_RESET_MIN + int'(rng.below(4)), 1'b0);
        default: reset_in_job(RESET_BOTH, CORE_RESET_MIN + int'(rng.below(6)),
                              AXI_RESET_MIN + int'(rng.below(4)), 1'b0);
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_start
  // ---------------------------------------------------------------------------

  // A reset is asserted in each cycle around the START transfer from the
  // AXI domain into the core domain, from six cycles before the write is
  // offered to eleven after.
  task automatic test_reset_start();
    logic [1:0]  resp;
    bit          completed;
    longint      accept_cycle;
    logic [31:0] status;
    bit          prepare_next;
    int          aborted_runs;
    int          kept_runs;
    int          lost_runs;

    aborted_runs = 0;
    kept_runs    = 0;
    lost_runs    = 0;
    power_on_reset();
    set_stalls(0, 0);
    l2_ready_percent = 100;
    prepare_next = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -6; offset < 12; offset++) begin
        if (prepare_next) begin
          prepare_job(16, DATA_RANDOM);
          compute_expected();
        end
        configure(16, random_base());
        accept_cycle = -1;
        completed    = 1'b0;
        @(posedge clk_axi);
        axi_write_together = 1'b1;
        fork
          begin
            wait_core_cycles(offset < 0 ? -offset : 0);
            axi_write_full(REG_CTRL, 32'h1, 4'h1, EXPECT_ANY, resp, completed, accept_cycle);
          end
          begin
            wait_core_cycles(offset > 0 ? offset : 0);
            off_edge_delay();
            if (kind != RESET_AXI)
              assert_core_reset();
            if (kind != RESET_CORE)
              assert_axi_reset();
            fork
              if (kind != RESET_AXI) begin
                wait_core_cycles(CORE_RESET_MIN);
                off_edge_delay();
                release_core_reset();
              end
              if (kind != RESET_CORE) begin
                wait_axi_cycles(AXI_RESET_MIN);
                off_edge_delay();
                release_axi_reset();
                first_read_after_axi_reset(REG_LENGTH, 32'h0);
              end
            join
          end
        join
        axi_write_together = 1'b0;

        if (kind == RESET_AXI) begin
          // a START taken before the reset fell must run
          if (accept_cycle >= 0 && !accepted_in_reset && (!completed || resp == OKAY)) begin
            job_live  = 1'b1;
            job_maybe = 1'b0;
          end
          axi_read(REG_STATUS, status);
          if (job_maybe) begin
            job_live  = status[ST_BUSY];
            job_maybe = 1'b0;
          end
          if (!job_live && status[ST_BUSY])
            fail($sformatf("STATUS %h shows a job that the bench did not start", status));
          if (job_live)
            kept_runs++;
          else
            lost_runs++;
        end else begin
          job_live  = 1'b0;
          job_maybe = 1'b0;
          read_status_after_core_reset(status);
          aborted_known    = 1'b1;
          aborted_expected = kind == RESET_CORE && completed && resp == OKAY;
          if (status[ST_BUSY] || status[ST_ABORTED] != aborted_expected)
            fail($sformatf("STATUS %h after a reset %0d cycles into START (response %b), ABORTED expected %b",
                           status, offset, resp, aborted_expected));
          if (aborted_expected) begin
            aborted_runs++;
            clear_aborted();
          end
        end

        if (!job_live) begin
          configure(16, random_base());
          start_after_core_reset();
        end
        wait_job_end(4000);
        prepare_next = 1'b1;
      end
    end
    note($sformatf("START cut by a core reset %0d times; by an AXI reset: job kept %0d, lost %0d times",
                   aborted_runs, kept_runs, lost_runs));
  endtask

  // ---------------------------------------------------------------------------
  // Run: fp32
  // ---------------------------------------------------------------------------

  task automatic check_vector_files(output int add_count, output int tree_count);
    int fd;

    fd = $fopen("tests/cases/fp32_add_vectors.hex", "r");
    if (fd == 0)
      fail("tests/cases/fp32_add_vectors.hex is missing");
    $fclose(fd);
    fd = $fopen("tests/cases/tree_vectors.hex", "r");
    if (fd == 0)
      fail("tests/cases/tree_vectors.hex is missing");
    $fclose(fd);

    // all ones never occurs as a sum, so it marks the end of the file
    for (int i = 0; i < 8192; i++)
      add_vectors[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 4096; i++)
      tree_vectors[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/fp32_add_vectors.hex", add_vectors);
    $readmemh("tests/cases/tree_vectors.hex", tree_vectors);

    add_count = 0;
    while (3 * add_count + 2 < 8192 && add_vectors[3 * add_count + 2] != 32'hFFFF_FFFF) begin
      if (fp32_add(add_vectors[3 * add_count], add_vectors[3 * add_count + 1]) !== add_vectors[3 * add_count + 2])
        fail($sformatf("bench FP32 add disagrees with vector %0d: %h + %h = %h, bench %h", add_count,
                       add_vectors[3 * add_count], add_vectors[3 * add_count + 1],
                       add_vectors[3 * add_count + 2],
                       fp32_add(add_vectors[3 * add_count], add_vectors[3 * add_count + 1])));
      add_count++;
    end
    tree_count = 0;
    while (5 * tree_count + 4 < 4096 && tree_vectors[5 * tree_count + 4] != 32'hFFFF_FFFF) begin
      if (fp32_tree(tree_vectors[5 * tree_count], tree_vectors[5 * tree_count + 1],
                    tree_vectors[5 * tree_count + 2], tree_vectors[5 * tree_count + 3])
          !== tree_vectors[5 * tree_count + 4])
        fail($sformatf("bench adder tree disagrees with tree vector %0d", tree_count));
      tree_count++;
    end
    if (add_count < 1000 || tree_count < 100)
      fail($sformatf("vector files hold only %0d adder and %0d tree vectors", add_count, tree_count));
    note($sformatf("bench FP32 add matches %0d adder and %0d tree vectors", add_count, tree_count));
  endtask

  // every vector pair lands on one adder of the datapath, with -0.0 elsewhere
  task automatic place_pair(input int e, input logic [31:0] a, input logic [31:0] b);
    int c;
    int other;
    c     = (e / 5) % CLUSTERS;
    other = (c + 1 + (e / 40) % 7) % CLUSTERS;
    case (e % 5)
      0: begin core_value[4 * c][e] = a;     core_value[4 * c + 1][e] = b; end
      1: begin core_value[4 * c + 2][e] = a; core_value[4 * c + 3][e] = b; end
      2: begin core_value[4 * c][e] = a;     core_value[4 * c + 2][e] = b; end
      3: begin core_value[4 * c + 1][e] = a; core_value[4 * c + 3][e] = b; end
      default: begin
        if (other < c) begin
          core_value[4 * other + e % 4][e]     = a;
          core_value[4 * c + (e / 4) % 4][e]   = b;
        end else begin
          core_value[4 * c + e % 4][e]         = a;
          core_value[4 * other + (e / 4) % 4][e] = b;
        end
      end
    endcase
  endtask

  task automatic place_clusters(input int e, input logic [31:0] s0, input logic [31:0] s1,
                                input logic [31:0] s2, input logic [31:0] s3, input logic [31:0] s4,
                                input logic [31:0] s5, input logic [31:0] s6, input logic [31:0] s7);
    logic [31:0] sums [CLUSTERS];
    sums = '{s0, s1, s2, s3, s4, s5, s6, s7};
    for (int c = 0; c < CLUSTERS; c++)
      core_value[4 * c + (e + c) % 4][e] = sums[c];
  endtask

  task automatic test_fp32();
    int          add_count;
    int          tree_count;
    int          e;
    logic [31:0] cores [4];
    localparam logic [31:0] ONE     = 32'h3F80_0000;
    localparam logic [31:0] HALF_UP = 32'h3380_0000;
    localparam logic [31:0] MAX     = 32'h7F7F_FFFF;
    localparam logic [31:0] INF     = 32'h7F80_0000;
    localparam logic [31:0] NZ      = 32'h8000_0000;

    check_vector_files(add_count, tree_count);
    power_on_reset();
    set_stalls(10, 4);
    l2_ready_percent = 85;

    // adder and tree vectors on every adder position
    prepare_job(MAX_WORDS, DATA_ZERO);
    for (e = 0; e < add_count; e++)
      place_pair(e, add_vectors[3 * e], add_vectors[3 * e + 1]);
    for (int t = 0; t < tree_count; t++) begin
      e = add_count + t;
      for (int k = 0; k < 4; k++)
        core_value[4 * (t % CLUSTERS) + k][e] = tree_vectors[5 * t + k];
    end
    for (e = add_count + tree_count; e < MAX_ELEMENTS; e++)
      for (int p = 0; p < PORTS; p++)
        core_value[p][e] = random_value(DATA_SPECIAL);
    compute_expected();
    for (e = 0; e < add_count; e++)
      if (expect_value[e] !== add_vectors[3 * e + 2])
        fail($sformatf("bench placement of adder vector %0d changes its sum", e));
    for (int t = 0; t < tree_count; t++)
      if (expect_value[add_count + t] !== tree_vectors[5 * t + 4])
        fail($sformatf("bench placement of tree vector %0d changes its sum", t));
    configure(MAX_WORDS, random_base());
    start_job(EXPECT_OKAY);
    wait_job_end(200000);

    // corners of the cluster-order accumulation
    prepare_job(32, DATA_ZERO);
    place_clusters(0, NZ, NZ, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(1, 0, 0, 0, 0, 0, 0, 0, 0);
    place_clusters(2, NZ, NZ, NZ, 0, NZ, NZ, NZ, NZ);
    place_clusters(3, NZ, NZ, INF, NZ, NZ, INF | NZ, NZ, NZ);
    place_clusters(4, INF, ONE, ONE, ONE, ONE, ONE, ONE, ONE);
    place_clusters(5, MAX, MAX, MAX | NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(6, ONE, HALF_UP, HALF_UP, HALF_UP, HALF_UP, HALF_UP, HALF_UP, HALF_UP);
    place_clusters(7, 32'h3F80_0001, HALF_UP, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(8, 32'h4049_0FDB, 32'hC049_0FDB, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(9, 32'h00C0_0000, 32'h8080_0000, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(10, 32'h80C0_0000, 32'h0080_0000, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(11, 32'h0000_0001, 32'h8000_0001, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(12, 32'h8000_0001, NZ, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(13, ONE, ONE, ONE, ONE, ONE, ONE, ONE, 32'h7F80_0001);
    place_clusters(14, ONE, ONE, ONE, ONE, 32'hFFFF_FFFF, ONE, ONE, ONE);
    place_clusters(15, 32'h3FFF_FFFF, HALF_UP, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(16, 32'h4B80_0001, 32'hCB80_0000, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(17, MAX | NZ, MAX | NZ, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(18, INF, INF, NZ, NZ, NZ, NZ, NZ, INF);
    place_clusters(19, ONE, 32'hBF80_0000, NZ, NZ, NZ, NZ, NZ, 32'h0000_0001);
    place_clusters(20, 32'h0080_0000, 32'h0080_0000, 32'h8100_0000, NZ, NZ, NZ, NZ, 32'h0000_0001);
    place_clusters(21, 32'h4B7F_FFFF, 32'h3F00_0000, NZ, NZ, NZ, NZ, NZ, NZ);
    place_clusters(22, 32'h4B7F_FFFF, 32'h3F00_0001, 32'hBF80_0000, NZ, NZ, NZ, NZ, NZ);
    place_clusters(23, 32'h7F00_0000, 32'h7F00_0000, 32'hFF00_0000, NZ, NZ, NZ, NZ, NZ);

    // corners of the cluster tree, in cluster 3
    cores = '{INF, INF | NZ, ONE, ONE};
    for (int k = 0; k < 4; k++) core_value[12 + k][32] = cores[k];
    cores = '{MAX, MAX, MAX | NZ, MAX | NZ};
    for (int k = 0; k < 4; k++) core_value[12 + k][33] = cores[k];
    cores = '{MAX, MAX | NZ, MAX, MAX | NZ};
    for (int k = 0; k < 4; k++) core_value[12 + k][34] = cores[k];
    cores = '{NZ, NZ, NZ, NZ};
    for (int k = 0; k < 4; k++) core_value[12 + k][35] = cores[k];
    cores = '{32'h8000_0001, NZ, NZ, 32'h8000_0000};
    for (int k = 0; k < 4; k++) core_value[12 + k][36] = cores[k];
    cores = '{ONE, HALF_UP, HALF_UP, 32'h0000_0000};
    for (int k = 0; k < 4; k++) core_value[12 + k][37] = cores[k];
    cores = '{32'h0080_0000, 32'h8000_0001, 32'h0000_0001, 32'h8080_0000};
    for (int k = 0; k < 4; k++) core_value[12 + k][38] = cores[k];
    cores = '{32'hFFC0_0000, ONE, ONE, ONE};
    for (int k = 0; k < 4; k++) core_value[12 + k][39] = cores[k];
    compute_expected();
    if (expect_value[0] !== NZ || expect_value[1] !== 32'h0 || expect_value[3] !== FP_QNAN
        || expect_value[5] !== INF || expect_value[6] !== ONE || expect_value[11] !== 32'h0
        || expect_value[12] !== NZ || expect_value[15] !== 32'h4000_0000)
      fail("bench model gives an unexpected corner result");
    configure(32, random_base());
    start_job(EXPECT_OKAY);
    wait_job_end(4000);

    // specials at random
    set_stalls(30, 10);
    l2_ready_percent = 60;
    run_job(512, random_base(), DATA_SPECIAL);
  endtask

  // ---------------------------------------------------------------------------
  // Run: distances
  // ---------------------------------------------------------------------------

  // Short last granules and per-cluster delays make two contributions to
  // one element reach the home slice at every distance the pipeline forwards.
  task automatic test_distances();
    int lengths [18] = '{2, 4, 6, 8, 10, 12, 14, 18, 22, 26, 30, 34, 42, 50, 66, 74, 130, 138};
    int gap;

    power_on_reset();
    for (int i = 0; i < 18; i++) begin
      set_stalls(0, 0);
      l2_ready_percent = 100;
      case (i % 4)
        1: begin
          gap = int'(rng.between(1, 7));
          for (int p = 0; p < PORTS; p++)
            start_delay[p] = (p / 4) * gap;
        end
        2: set_stalls(30, 3);
        3: l2_ready_percent = 60;
        default: ;
      endcase
      run_job(lengths[i], random_base(), DATA_WIDE);
    end

    // Clusters wait before their last beat longest first, so each short last
    // granule is queued at the crossbar when the previous cluster's passes and
    // the two reach the home slice back to back. Two words apart, the second
    // waits one cycle in RX behind the first in RD.
    for (int home = 1; home < CLUSTERS; home++) begin
      set_stalls(0, 0);
      l2_ready_percent = 100;
      for (int p = 0; p < PORTS; p++)
        last_delay[p] = (CLUSTERS - 1 - p / 4) * 12;
      run_job(8 * home + 2, random_base(), DATA_WIDE);
    end

    for (int length = 2; length <= 14; length += 2) begin
      for (gap = 1; gap <= 7; gap++) begin
        set_stalls(0, 0);
        l2_ready_percent = 100;
        for (int p = 0; p < PORTS; p++) begin
          if ((gap + length) % 2 == 0)
            last_delay[p] = (p / 4) * gap;
          else
            start_delay[p] = (p / 4) * gap;
        end
        run_job(16 + length, random_base(), DATA_WIDE);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  // The specification bounds no buffer, so the stall is judged only in long
  // windows, after STALL_CYCLES without l2_ready (the RTL stalls after about 130).
  localparam int STALL_CYCLES = 300;

  task automatic block_l2(input int cycles);
    longint handshakes;
    l2_block = 1'b1;
    if (cycles > STALL_CYCLES) begin
      wait_core_cycles(STALL_CYCLES);
      handshakes = core_handshakes;
      wait_core_cycles(cycles - STALL_CYCLES);
      if (core_handshakes != handshakes)
        fail($sformatf("core ports took %0d beats between %0d and %0d cycles without l2_ready",
                       core_handshakes - handshakes, STALL_CYCLES, cycles));
    end else begin
      wait_core_cycles(cycles);
    end
    l2_block = 1'b0;
  endtask

  task automatic test_backpressure();
    power_on_reset();
    set_stalls(5, 0);
    l2_ready_percent = 100;
    launch_job(2048, random_base(), DATA_RANDOM);
    wait_l2_beats(20);
    block_l2(400);
    wait_l2_beats(300);
    block_l2(700);
    l2_ready_percent = 30;
    wait_l2_beats(600);
    l2_ready_percent = 100;
    wait_job_end(60000);

    // ready toggling every few cycles
    set_stalls(0, 0);
    l2_ready_percent = 50;
    launch_job(1024, random_base(), DATA_WIDE);
    wait_l2_beats(100);
    block_l2(450);
    wait_job_end(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  task automatic error_job(input int length, input int wrong_count, input bit disagree);
    int p;
    int beat;
    set_stalls(15, 5);
    l2_ready_percent = 80;
    prepare_job(length, DATA_RANDOM);
    for (int i = 0; i < wrong_count; i++) begin
      p    = int'(rng.below(PORTS));
      beat = int'(rng.below(length / 2));
      beat_addr[p][beat] = beat_addr[p][beat] ^ 12'(rng.between(1, 4095));
    end
    if (disagree) begin
      beat = int'(rng.below(length / 2));
      p    = 4 * int'(rng.below(CLUSTERS));
      for (int k = 0; k < 4; k++)
        beat_addr[p + k][beat] = 12'(2 * beat) + 12'(2 * k);
    end
    compute_expected();
    configure(length, random_base());
    start_job(EXPECT_OKAY);
    wait_job_end(40 * length + 2000);
  endtask

  task automatic test_errors();
    logic [31:0] status;

    power_on_reset();
    error_job(64, 1, 1'b0);
    axi_read(REG_STATUS, status);
    if (status != 32'h6)
      fail($sformatf("STATUS %h after an error job, expected DONE and ERROR", status));
    error_job(128, 0, 1'b1);

    // first and last beats, odd addresses
    prepare_job(40, DATA_RANDOM);
    beat_addr[0][0]   = 12'h001;
    beat_addr[31][19] = 12'hFFF;
    compute_expected();
    configure(40, random_base());
    start_job(EXPECT_OKAY);
    wait_job_end(4000);

    // a clean job clears ERROR
    set_stalls(0, 0);
    run_job(64, random_base(), DATA_RANDOM);
    error_job(512, 20, 1'b1);
    error_job(2, 1, 1'b0);
    run_job(2, random_base(), DATA_RANDOM);
  endtask

  // ---------------------------------------------------------------------------
  // Run: axi
  // ---------------------------------------------------------------------------

  task automatic check_registers(input string when);
    read_expect(REG_CTRL, {30'b0, irq_en_shadow, 1'b0}, {"CTRL ", when});
    read_expect(REG_LENGTH, {19'b0, shadow_length}, {"LENGTH ", when});
    read_expect(REG_L2_BASE, shadow_base, {"L2_BASE ", when});
  endtask

  // read and write offered together; a read accepted on the write's edge
  // returns the old value
  task automatic read_write_together(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    longint      read_cycle;
    longint      write_cycle;

    axi_write_together = 1'b1;
    fork
      axi_write_full(addr, data, 4'hF, EXPECT_OKAY, write_resp, write_done, write_cycle);
      axi_read_full(addr, read_data, read_resp, read_done, read_cycle);
    join
    axi_write_together = 1'b0;
    if (read_cycle <= write_cycle) begin
      if (read_cycle == write_cycle)
        same_edge_count++;
      if (read_data !== old_value)
        fail($sformatf("read of %h accepted on or before the write's edge gave %h, expected old %h",
                       addr, read_data, old_value));
    end else if (read_data !== new_value) begin
      fail($sformatf("read of %h accepted after the write gave %h, expected new %h", addr, read_data,
                     new_value));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          completed;
    longint      accept_cycle;
    logic [31:0] old_value;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    int          bad_lengths [8] = '{0, 1, 3, 4097, 4098, 6000, 8190, 8191};
    int          lanes;

    power_on_reset();

    // INFO
    read_lanes(lanes);
    axi_read(REG_INFO, old_value);
    axi_write(REG_INFO, 32'hFFFF_FFFF, 4'hF, EXPECT_OKAY);
    read_expect(REG_INFO, old_value, "INFO after a write");

    // LENGTH and L2_BASE fields and strobes
    axi_write(REG_LENGTH, 32'hFFFF_FFFF, 4'hF, EXPECT_OKAY);
    read_expect(REG_LENGTH, 32'h0000_1FFF, "LENGTH field");
    axi_write(REG_LENGTH, 32'h0000_0000, 4'h1, EXPECT_OKAY);
    read_expect(REG_LENGTH, 32'h0000_1F00, "LENGTH with strobe 0001");
    axi_write(REG_LENGTH, 32'h0000_0000, 4'h2, EXPECT_OKAY);
    read_expect(REG_LENGTH, 32'h0000_0000, "LENGTH with strobe 0010");
    axi_write(REG_LENGTH, 32'h0000_1234, 4'h0, EXPECT_OKAY);
    read_expect(REG_LENGTH, 32'h0000_0000, "LENGTH with strobe 0000");
    axi_write(REG_L2_BASE, 32'hFFFF_FFFF, 4'hF, EXPECT_OKAY);
    read_expect(REG_L2_BASE, 32'hFFFF_FFF0, "L2_BASE field");
    for (int b = 0; b < 4; b++) begin
      axi_write(REG_L2_BASE, 32'h0, 4'(1 << b), EXPECT_OKAY);
      check_registers($sformatf("after a strobe %b write", 4'(1 << b)));
    end
    axi_write(REG_L2_BASE, 32'hA5C3_96E7, 4'hC, EXPECT_OKAY);
    axi_write(REG_L2_BASE, 32'h1234_5678, 4'h3, EXPECT_OKAY);
    read_expect(REG_L2_BASE, 32'hA5C3_5670, "L2_BASE from two half writes");
    axi_write(REG_L2_BASE, 32'h0, 4'hF, EXPECT_OKAY);

    // CTRL
    axi_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF, EXPECT_OKAY);
    read_expect(REG_CTRL, 32'h2, "CTRL after writing all but START");
    axi_write(REG_CTRL, 32'h0000_0001, 4'hE, EXPECT_OKAY);
    read_expect(REG_CTRL, 32'h2, "CTRL after START without its strobe");
    axi_write(REG_CTRL, 32'h0, 4'h1, EXPECT_OKAY);
    read_expect(REG_CTRL, 32'h0, "CTRL after clearing IRQ_EN");
    read_expect(REG_STATUS, 32'h0, "STATUS after a START without strobe");

    // read-only and W1C registers ignore other writes
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, EXPECT_OKAY);
    read_expect(REG_STATUS, 32'h0, "STATUS after a write");
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFE, 4'hF, EXPECT_OKAY);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 0 to DONE_EVENT");

    // unmapped offsets
    axi_write(REG_LENGTH, 32'h0000_0010, 4'hF, EXPECT_OKAY);
    axi_write(REG_L2_BASE, 32'h0001_0000, 4'hF, EXPECT_OKAY);
    axi_write(REG_CTRL, 32'h2, 4'h1, EXPECT_OKAY);
    foreach (unmapped[i]) begin
      axi_read_full(unmapped[i], data, resp, completed, accept_cycle);
      if (resp != SLVERR || data != 32'h0)
        fail($sformatf("read of unmapped %h gave %h (%b), expected 0 with SLVERR", unmapped[i], data, resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, EXPECT_SLVERR);
    end
    check_registers("after writes to unmapped offsets");
    read_expect(REG_STATUS, 32'h0, "STATUS after writes to unmapped offsets");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes to unmapped offsets");

    // START with an invalid LENGTH changes nothing, IRQ_EN included
    set_irq_enable(1'b0);
    foreach (bad_lengths[i]) begin
      axi_write(REG_LENGTH, 32'(bad_lengths[i]), 4'hF, EXPECT_OKAY);
      axi_write(REG_CTRL, 32'h3, 4'h1, EXPECT_SLVERR);
      check_registers($sformatf("after START with LENGTH %0d", bad_lengths[i]));
      read_expect(REG_STATUS, 32'h0, "STATUS after a refused START");
    end

    // smallest job, with the interrupt
    set_irq_enable(1'b1);
    set_stalls(0, 0);
    l2_ready_percent = 100;
    run_job(2, 32'hFFFF_FFF0, DATA_RANDOM);

    // START while BUSY, and settings written during a job
    set_stalls(20, 4);
    launch_job(600, random_base(), DATA_RANDOM);
    wait_port_beats(10);
    axi_write(REG_CTRL, 32'h1, 4'h1, EXPECT_SLVERR);
    check_registers("after START while BUSY");
    axi_write(REG_LENGTH, 32'd8, 4'hF, EXPECT_OKAY);
    axi_write(REG_L2_BASE, random_base(), 4'hF, EXPECT_OKAY);
    wait_job_end(40000);
    prepare_job(8, DATA_RANDOM);
    compute_expected();
    start_job(EXPECT_OKAY);
    wait_job_end(4000);

    // read and write on one edge
    for (int i = 0; i < 12; i++) begin
      data = 32'(rng.next()) & 32'h0000_1FFE;
      read_write_together(REG_LENGTH, data, {19'b0, shadow_length}, data);
      data = random_base();
      read_write_together(REG_L2_BASE, data, shadow_base, data);
    end
    note($sformatf("read and write accepted on one edge %0d times", same_edge_count));
    if (same_edge_count == 0)
      fail("no read was accepted on the edge of a write, so that rule went untested");

    test_irq_edges();
  endtask

  // Interrupt timing: the lag of axi_irq behind a register write, and a
  // W1C of DONE_EVENT swept across the edge that sets it.
  task automatic test_irq_edges();
    int          lag;
    int          same_edge;
    longint      start_cycle;
    longint      done_delay;
    longint      write_cycle;
    longint      set_cycle;
    logic [1:0]  resp;
    bit          completed;
    logic [31:0] irq_status;
    logic [31:0] status;

    set_stalls(0, 0);
    l2_ready_percent = 100;
    set_irq_enable(1'b1);

    // DONE_EVENT left set after a job
    launch_job(2, random_base(), DATA_RANDOM);
    start_cycle = last_accept_axi_cycle;
    wait_l2_beats(1);
    wait_axi_cycles(40);
    done_delay = irq_rise_cycle - start_cycle;
    if (!axi_irq)
      fail("axi_irq low after a job with IRQ_EN set");
    axi_write_full(REG_CTRL, 32'h0, 4'h1, EXPECT_OKAY, resp, completed, write_cycle);
    wait_axi_cycles(4);
    if (axi_irq)
      fail("axi_irq high with IRQ_EN cleared");
    set_irq_enable(1'b1);
    lag = int'(irq_rise_cycle - last_accept_axi_cycle) - 1;
    if (lag < 0 || lag > 1)
      fail($sformatf("axi_irq followed IRQ_EN after %0d clk_axi edges", lag + 1));
    note($sformatf("axi_irq lags its register write by %0d clk_axi cycles, job end after %0d", lag,
                   done_delay));
    axi_read(REG_STATUS, status);
    axi_write(REG_IRQ_STATUS, 32'h1, 4'h1, EXPECT_OKAY);
    read_expect(REG_IRQ_STATUS, 32'h0, "DONE_EVENT after W1C");
    done_event_shadow = 1'b0;
    aborted_shadow    = status[ST_ABORTED];
    irq_known         = 1'b1;
    irq_change_cycle  = axi_cycle;

    // sweep the W1C across the edge that sets DONE_EVENT
    same_edge = 0;
    for (longint d = done_delay - 6; d <= done_delay + 3; d++) begin
      prepare_job(2, DATA_RANDOM);
      compute_expected();
      configure(2, random_base());
      start_job(EXPECT_OKAY);
      start_cycle = last_accept_axi_cycle;
      irq_rise_cycle = -1;
      while (axi_cycle < start_cycle + d - 1)
        @(posedge clk_axi);
      axi_write_together = 1'b1;
      axi_write_full(REG_IRQ_STATUS, 32'h1, 4'h1, EXPECT_OKAY, resp, completed, write_cycle);
      axi_write_together = 1'b0;
      wait_l2_beats(1);
      wait_axi_cycles(40);
      if (irq_rise_cycle < 0)
        fail("DONE_EVENT never raised axi_irq");
      set_cycle = irq_rise_cycle - 1 - lag;
      axi_read(REG_IRQ_STATUS, irq_status);
      if (write_cycle == set_cycle)
        same_edge++;
      if (irq_status[0] != (write_cycle <= set_cycle))
        fail($sformatf("DONE_EVENT reads %b after a W1C %0d edges from the edge that set it",
                       irq_status[0], write_cycle - set_cycle));
      axi_read(REG_STATUS, status);
      if (status != 32'h2)
        fail($sformatf("STATUS %h after a two-word job", status));
      axi_write(REG_IRQ_STATUS, 32'h1, 4'h1, EXPECT_OKAY);
      done_event_shadow = 1'b0;
      irq_known         = 1'b1;
      irq_change_cycle  = axi_cycle;
    end
    note($sformatf("W1C landed on the edge that set DONE_EVENT %0d times", same_edge));
    if (same_edge == 0)
      fail("the W1C sweep never met the edge that sets DONE_EVENT");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  task automatic random_job();
    int length;
    int pick;

    pick = int'(rng.below(10));
    length = pick < 6 ? 2 * int'(rng.between(1, 64)) : pick < 9 ? 2 * int'(rng.between(65, 700))
                                                                 : 2 * int'(rng.between(700, 2048));
    set_stalls(rng.chance(30) ? 0 : rng.below(50), rng.below(12));
    for (int p = 0; p < PORTS; p++)
      if (rng.chance(10))
        last_delay[p] = rng.below(9);
    l2_ready_percent = rng.chance(40) ? 100 : rng.between(20, 100);
    prepare_job(length, data_kind_t'(rng.below(3)));
    if (rng.chance(20))
      for (int i = 0; i < int'(rng.between(1, 3)); i++)
        beat_addr[rng.below(PORTS)][rng.below(length / 2)] = 12'(rng.next());
    compute_expected();
    configure(length, random_base());
    start_job(EXPECT_OKAY);

    if (rng.chance(25)) begin
      wait_port_beats(int'(rng.below(length / 2)));
      axi_write(REG_CTRL, {30'b0, irq_en_shadow, 1'b1}, 4'h1, EXPECT_SLVERR);
      axi_write(REG_LENGTH, 32'(rng.next()), 4'(rng.next()), EXPECT_OKAY);
      axi_write(REG_L2_BASE, rng.next(), 4'hF, EXPECT_OKAY);
    end
    if (rng.chance(20) && length >= 32) begin
      wait_l2_beats(int'(rng.below(length / 4)));
      block_l2(int'(rng.between(150, 500)));
    end
    wait_job_end(40 * length + 4000);
  endtask

  task automatic test_random();
    power_on_reset();
    set_irq_enable(seed % 2 == 1);
    for (int i = 0; i < 20; i++) begin
      case (rng.below(8))
        0: reset_in_job(RESET_CORE, CORE_RESET_MIN + int'(rng.below(10)), 0, rng.chance(30));
        1: reset_in_job(RESET_AXI, 0, AXI_RESET_MIN + int'(rng.below(5)), 1'b0);
        2: reset_in_job(RESET_BOTH, CORE_RESET_MIN + int'(rng.below(10)), AXI_RESET_MIN + int'(rng.below(5)),
                        1'b0);
        default: random_job();
      endcase
      if (rng.chance(20))
        set_irq_enable(!irq_en_shadow);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: axi_reset_write
  // ---------------------------------------------------------------------------

  // Writes whose transfers complete on the first edges of an AXI reset, while
  // the registers behind the port are not yet in reset. The reset is held for
  // this many clk_axi edges, counted from edge 1, the first edge at which
  // rst_axi_n is low.
  localparam int WRITE_RESET_EDGES = 8;

  // AW and W are offered together so that both complete on accept_edge of an
  // AXI reset. The master is reset with the block, so it gives up the write
  // response at the edge where the block's outputs go idle.
  task automatic write_in_axi_reset(input int accept_edge, input logic [11:0] addr,
                                    input logic [31:0] data, input logic [3:0] strb);
    bit is_start;

    is_start = addr == REG_CTRL && strb[0] && data[0];
    axi_awaddr = addr;
    axi_wdata  = data;
    axi_wstrb  = strb;
    @(posedge clk_axi);
    off_edge_delay();
    assert_axi_reset();
    if (accept_edge == 1) begin
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end

    for (int index = 1; index <= WRITE_RESET_EDGES; index++) begin
      @(posedge clk_axi);
      if (index == accept_edge) begin
        if (!axi_awready || !axi_wready)
          fail($sformatf("write to %h not taken on clk_axi edge %0d of an AXI reset (awready %b, wready %b)",
                         addr, index, axi_awready, axi_wready));
        if (is_start)
          arm_job(1'b1, length_before_reset, base_before_reset);
      end
      #(DRIVE_SKEW_NS);
      if (index == accept_edge) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
      end
      if (index + 1 == accept_edge) begin
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
      end
      if (index == AXI_IDLE_EDGE)
        axi_bready = 1'b0;
    end
    off_edge_delay();
    release_axi_reset();
  endtask

  // A START taken on accept_edge of an AXI reset must run its job from the
  // settings written before the reset and show DONE and DONE_EVENT after it.
  task automatic start_in_axi_reset(input int accept_edge);
    localparam int LENGTH = 64;
    logic [31:0] status;
    longint      released;

    set_stalls(0, 0);
    l2_ready_percent = 100;
    prepare_job(LENGTH, DATA_RANDOM);
    compute_expected();
    configure(LENGTH, random_base());
    axi_read(REG_STATUS, status);
    if (status[ST_BUSY] || status[ST_CORE_RESET])
      fail($sformatf("STATUS %h before the AXI reset, expected BUSY 0 and CORE_RESET 0", status));
    wait_core_cycles(4);
    if (core_valid != '1 || core_addr != '0)
      fail("bench error: not every core offers beat 0 at address 0");

    write_in_axi_reset(accept_edge, REG_CTRL, 32'h3, 4'hF);
    released = core_cycle;
    while (l2_count < job_beats && core_cycle < released + 400)
      @(posedge clk_core);
    if (l2_count < job_beats)
      fail($sformatf("START on clk_axi edge %0d of an AXI reset lost: %0d of %0d results, %0d beats on port 0",
                     accept_edge, l2_count, job_beats, beats_taken[0]));
    else
      note($sformatf("START on clk_axi edge %0d of an AXI reset: %0d results, last %0d cycles after the reset",
                     accept_edge, l2_count, last_l2_cycle - released));
    wait_job_end(2000);
  endtask

  task automatic test_axi_reset_write();
    // the cores would offer the last job's data again after the resets
    drive_enable = 1'b0;
    power_on_reset();
    start_in_axi_reset(1);

    // a setting written in the reset is cleared with the others
    axi_write(REG_LENGTH, 32'd64, 4'hF, EXPECT_OKAY);
    write_in_axi_reset(2, REG_LENGTH, 32'd128, 4'hF);
    first_read_after_axi_reset(REG_LENGTH, 32'h0);

    start_in_axi_reset(2);
    run_job(16, random_base(), DATA_RANDOM);
  endtask

  // ---------------------------------------------------------------------------
  // Run: lane_rate
  // ---------------------------------------------------------------------------

  // Every core offers a beat in every cycle and L2 is always ready. Each
  // port's beat interval is taken between its beats RATE_FIRST_BEAT and
  // RATE_LAST_BEAT, after the clusters have settled and before any port ends.
  localparam int RATE_LENGTH     = 512;
  localparam int RATE_FIRST_BEAT = 32;
  localparam int RATE_LAST_BEAT  = 224;

  bit     rate_watch = 1'b0;
  int     rate_count [PORTS];
  longint rate_first [PORTS];
  longint rate_last  [PORTS];
  int     rate_idle_edges;

  always @(posedge clk_core) begin : rate_monitor
    bit window_open;

    if (rate_watch) begin
      window_open = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (rate_count[p] < RATE_LAST_BEAT)
          window_open = 1'b1;
      if (window_open && core_valid != '1)
        rate_idle_edges++;
      for (int p = 0; p < PORTS; p++) begin
        if (core_valid[p] && core_ready[p]) begin
          rate_count[p]++;
          if (rate_count[p] == RATE_FIRST_BEAT)
            rate_first[p] = core_cycle;
          if (rate_count[p] == RATE_LAST_BEAT)
            rate_last[p] = core_cycle;
        end
      end
    end
  end

  task automatic test_lane_rate();
    int  lanes;
    int  build_lanes;
    real expected;
    real interval;
    real slowest;
    real fastest;

    power_on_reset();
    read_lanes(lanes);
    $display("RATE info_lanes %0d", lanes);
    if ($value$plusargs("lanes=%d", build_lanes) && build_lanes != lanes)
      fail($sformatf("INFO reads LANES %0d in a build with LANES %0d", lanes, build_lanes));

    set_stalls(0, 0);
    l2_ready_percent = 100;
    prepare_job(RATE_LENGTH, DATA_RANDOM);
    compute_expected();
    configure(RATE_LENGTH, random_base());
    for (int p = 0; p < PORTS; p++) begin
      rate_count[p] = 0;
      rate_first[p] = -1;
      rate_last[p]  = -1;
    end
    rate_idle_edges = 0;
    wait_core_cycles(2);
    rate_watch = 1'b1;
    start_job(EXPECT_OKAY);
    wait_job_end(40 * RATE_LENGTH);
    rate_watch = 1'b0;
    if (rate_idle_edges != 0)
      fail($sformatf("bench error: a core offered no beat on %0d edges of the window", rate_idle_edges));

    // one beat every 4/LANES cycles on every port
    expected = 4.0 / real'(lanes);
    slowest  = 0.0;
    fastest  = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      if (rate_first[p] < 0 || rate_last[p] < 0)
        fail($sformatf("port %0d took %0d beats, the window needs %0d", p, rate_count[p], RATE_LAST_BEAT));
      interval = real'(rate_last[p] - rate_first[p]) / real'(RATE_LAST_BEAT - RATE_FIRST_BEAT);
      $display("RATE port %0d interval %0.2f cycles", p, interval);
      slowest = interval > slowest ? interval : slowest;
      fastest = interval < fastest ? interval : fastest;
    end
    if (fastest < expected - 0.01 || slowest > expected + 0.01)
      fail($sformatf("core ports took a beat every %0.2f to %0.2f cycles at LANES %0d, expected %0.2f",
                     fastest, slowest, lanes, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin : main
    int unsigned watchdog_ns;

    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps  = int'(period_ns * 1000.0) - core_high_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new({32'(seed), 32'h5EED_0000});
    init_bench();

    watchdog_ns = 200000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s did not finish within %0d ns", test_name, watchdog_ns));
      end
    join_none

    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload":     test_workload();
      "shift":        test_shift();
      "resets":       test_resets();
      // The sign-off run list is full, so the writes in an AXI reset run here too
      "reset_start": begin
        test_reset_start();
        test_axi_reset_write();
      end
      "fp32":         test_fp32();
      "distances":    test_distances();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "axi":          test_axi();
      "random":       test_random();
      "axi_reset_write": test_axi_reset_write();
      "lane_rate":    test_lane_rate();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase

    wait_core_cycles(20);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

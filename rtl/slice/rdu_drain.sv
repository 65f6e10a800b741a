// ============================================================================
// rdu_drain.sv : result beat assembly and four-beat drain FIFO
// ============================================================================

module rdu_drain #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_state,
  input  logic                rst_idle,
  input  logic                scan_en,

  input  logic                reserve,
  output logic                room,

  input  logic                in_valid,
  input  logic [LANES*32-1:0] in_sum,
  input  logic [11:0]         in_word,
  input  logic [1:0]          in_mask,

  output logic                drn_valid,
  input  logic                drn_ready,
  output logic [127:0]        drn_data,
  output logic [11:0]         drn_addr
);

  localparam int WIDTH = LANES * 32;
  localparam int SLOTS = 128 / WIDTH;

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  // Entries are reserved when a flit opening a beat leaves RX, filled in
  // arrival order and complete with the beat's last word and lane.
  logic [2:0] reserved;
  logic [1:0] fill;
  logic [1:0] head;
  logic [3:0] complete;
  logic       head_valid;
  logic       pop;
  logic       opens;
  logic       closes;

  assign room   = ~reserved[2];
  assign pop    = drn_valid & drn_ready;
  assign opens  = in_valid & ~in_word[0] & in_mask[0];
  assign closes = in_valid & in_word[0] & in_mask[1];

  logic [3:0] complete_next;
  logic [1:0] head_next;

  always_comb begin
    complete_next = complete;
    if (pop) begin
      complete_next[head] = 1'b0;
    end
    if (closes) begin
      complete_next[fill] = 1'b1;
    end
  end

  assign head_next = head + {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst_state) begin
      reserved   <= 3'd0;
      fill       <= 2'd0;
      head       <= 2'd0;
      complete   <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      reserved   <= reserved + {2'd0, reserve} - {2'd0, pop};
      fill       <= fill + {1'b0, closes};
      head       <= head_next;
      complete   <= complete_next;
      head_valid <= complete_next[head_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] entry_data;
  logic [3:0][10:0]  entry_beat;
  logic [1:0]        slot;

  if (LANES == 2) begin : gen_slot_two
    assign slot = {1'b0, in_word[0]};
  end else begin : gen_slot_one
    assign slot = {in_word[0], in_mask[1]};
  end

  for (genvar e = 0; e < 4; e++) begin : gen_entry
    logic        beat_clk;
    logic [10:0] beat;

    rdu_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (opens & (fill == 2'(e))),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= in_word[11:1];
    end

    assign entry_beat[e] = beat;

    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
      logic             slot_clk;
      logic [WIDTH-1:0] data;

      rdu_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (in_valid & (fill == 2'(e)) & (slot == 2'(s))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= in_sum;
      end

      assign entry_data[e][WIDTH*s +: WIDTH] = data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  assign drn_valid = head_valid & ~rst_idle;
  assign drn_data  = entry_data[head];
  assign drn_addr  = {entry_beat[head], 1'b0};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A final sum lands only in an entry reserved for it and not yet complete.
  always_ff @(posedge clk) begin
    if (!rst_state && in_valid) begin
      assert (!complete[fill]);
      assert (reserved != 3'd0);
    end
    if (!rst_state && reserve) begin
      assert (!reserved[2]);
    end
  end

endmodule

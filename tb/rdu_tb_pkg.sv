// ============================================================================
// rdu_tb_pkg.sv : testbench FP32 arithmetic and random source
// ============================================================================

package rdu_tb_pkg;

  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN     = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // FP32 addition
  // ---------------------------------------------------------------------------

  // Both significands are placed 41 bits up and the smaller one is shifted
  // right with a sticky bit in the lowest position. The sum then carries at
  // least 17 bits below the rounding point, which is exact for round to
  // nearest even, and the leading one is exact for the flush decision.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic        sign_a, sign_b, sign_big, sign_small;
    logic [7:0]  exp_a, exp_b, exp_big, exp_small;
    logic [22:0] frac_a, frac_b;
    logic [23:0] man_big, man_small;
    logic [67:0] larger, smaller, sum, shifted;
    logic [67:0] lost_mask;
    logic        sticky, round_bit, rest, lsb;
    logic [24:0] kept;
    int          shift, lead, exp_res;
    logic [31:0] result;

    sign_a = a[31];
    exp_a  = a[30:23];
    frac_a = a[22:0];
    sign_b = b[31];
    exp_b  = b[30:23];
    frac_b = b[22:0];

    // specials
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return FP_QNAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? a : FP_QNAN;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;

    // zeros and flushed subnormal inputs
    if (exp_a == 0 && exp_b == 0)
      return (sign_a && sign_b) ? FP_NEG_ZERO : 32'h0;
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      sign_big   = sign_a;
      exp_big    = exp_a;
      man_big    = {1'b1, frac_a};
      sign_small = sign_b;
      exp_small  = exp_b;
      man_small  = {1'b1, frac_b};
    end else begin
      sign_big   = sign_b;
      exp_big    = exp_b;
      man_big    = {1'b1, frac_b};
      sign_small = sign_a;
      exp_small  = exp_a;
      man_small  = {1'b1, frac_a};
    end

    // align
    shift = int'(exp_big) - int'(exp_small);
    larger  = {3'b000, man_big, 41'b0};
    smaller = {3'b000, man_small, 41'b0};
    if (shift >= 68) begin
      shifted = '0;
      sticky  = 1'b1;
    end else begin
      shifted   = smaller >> shift;
      lost_mask = (68'd1 << shift) - 68'd1;
      sticky    = |(smaller & lost_mask);
    end
    shifted = shifted | {67'b0, sticky};

    if (sign_big == sign_small)
      sum = larger + shifted;
    else
      sum = larger - shifted;

    if (sum == 0)
      return 32'h0;

    // normalize
    lead = 0;
    for (int i = 67; i >= 0; i--) begin
      if (sum[i]) begin
        lead = i;
        break;
      end
    end
    exp_res = int'(exp_big) + lead - 64;
    if (exp_res <= 0)
      return {sign_big, 31'b0};

    // round to nearest even
    if (lead >= 24) begin
      kept      = 25'(sum >> (lead - 23));
      round_bit = sum[lead - 24];
      lost_mask = (68'd1 << (lead - 24)) - 68'd1;
      rest      = |(sum & lost_mask);
      lsb       = kept[0];
      if (round_bit && (rest || lsb))
        kept = kept + 25'd1;
    end else begin
      kept = 25'(sum << (23 - lead));
    end
    if (kept[24]) begin
      kept    = kept >> 1;
      exp_res = exp_res + 1;
    end
    if (exp_res >= 255)
      return {sign_big, 8'hFF, 23'b0};

    result = {sign_big, 8'(exp_res), kept[22:0]};
    return result;
  endfunction

  function automatic logic [31:0] fp32_tree(input logic [31:0] c0, input logic [31:0] c1,
                                            input logic [31:0] c2, input logic [31:0] c3);
    /*verilator no_inline_task*/
    return fp32_add(fp32_add(c0, c1), fp32_add(c2, c3));
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // xorshift64*, so that a run repeats exactly whatever the simulator seeds
  class rdu_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // value in [0, range)
    function int unsigned below(input int unsigned range);
      if (range == 0)
        return 0;
      return next() % range;
    endfunction

    function int unsigned between(input int unsigned low, input int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction

    // normal value with an exponent near the given one
    function logic [31:0] near(input int unsigned exponent, input int unsigned spread);
      int          value;
      logic [31:0] bits;
      bits  = next();
      value = int'(exponent) - int'(spread) + int'(below(2 * spread + 1));
      if (value < 1)
        value = 1;
      if (value > 254)
        value = 254;
      return {bits[31], 8'(value), bits[22:0]};
    endfunction
  endclass

endpackage

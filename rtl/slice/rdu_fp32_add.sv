// ============================================================================
// rdu_fp32_add.sv : two-stage FP32 adder, round to nearest even
// ============================================================================

module rdu_fp32_add (
  input  logic        mid_clk,
  input  logic        sum_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Parallel-prefix sum of x + y + carry_in
  // Callers zero-extend narrower operands and keep the low bits, and
  // synthesis trims the prefix nodes that feed nothing.
  function automatic logic [31:0] add_32(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] gen;
    logic [31:0] prop;

    gen    = x & y;
    prop   = x ^ y;
    gen[0] = gen[0] | (prop[0] & carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        gen[i]  = gen[i] | (prop[i] & gen[i-span]);
        prop[i] = prop[i] & prop[i-span];
      end
    end
    return (x ^ y) ^ {gen[30:0], carry_in};
  endfunction

  // Carry out of x + y, prefix tree only
  function automatic logic carry_32(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] gen;
    logic [31:0] prop;

    gen  = x & y;
    prop = x ^ y;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        gen[i]  = gen[i] | (prop[i] & gen[i-span]);
        prop[i] = prop[i] & prop[i-span];
      end
    end
    return gen[31];
  endfunction

  // Leading zeros of a 32-bit value, tree form
  // Callers set a marker bit, so the all-zero input never occurs.
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      found_2;
    logic [15:0]      count_2;
    logic [7:0]       found_4;
    logic [7:0][1:0]  count_4;
    logic [3:0]       found_8;
    logic [3:0][2:0]  count_8;
    logic             found_16;
    logic [1:0][3:0]  count_16;

    for (int i = 0; i < 16; i++) begin
      found_2[i] = value[2*i+1] | value[2*i];
      count_2[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_2[2*i+1] | found_2[2*i];
      count_4[i] = found_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found_8[i] = found_4[2*i+1] | found_4[2*i];
      count_8[i] = found_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = found_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end
    found_16 = found_8[3] | found_8[2];
    return found_16 ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify, order, align
  // ---------------------------------------------------------------------------

  // Operand fields, subnormals flushed
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_a;
  logic        max_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a  = a[30:23];
  assign exp_b  = b[30:23];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign max_a  = (exp_a == 8'hff);
  assign max_b  = (exp_b == 8'hff);
  assign nan_a  = max_a & (a[22:0] != 23'd0);
  assign nan_b  = max_b & (b[22:0] != 23'd0);
  assign inf_a  = max_a & (a[22:0] == 23'd0);
  assign inf_b  = max_b & (b[22:0] == 23'd0);
  assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // Special results
  logic special;
  logic special_sign;
  logic special_max;
  logic special_nan;

  assign special_nan  = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
  assign special_max  = special_nan | inf_a | inf_b;
  assign special      = special_max | (zero_a & zero_b);
  assign special_sign = special_nan ? 1'b0 : (inf_a ? sign_a : (inf_b ? sign_b : (sign_a & sign_b)));

  // Order by magnitude
  // A flushed subnormal has exponent 0, so the raw compare orders it below
  // every normal value. Two zeros are handled as a special result.
  logic        a_big;
  logic        sign_big;
  logic        subtract;
  logic [7:0]  exp_big;
  logic [23:0] mant_big;
  logic [23:0] mant_small;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  shift;

  assign a_big      = carry_32({a[30:0], 1'b1}, {~b[30:0], 1'b1});
  assign sign_big   = a_big ? sign_a : sign_b;
  assign subtract   = sign_a ^ sign_b;
  assign exp_big    = a_big ? exp_a : exp_b;
  assign mant_big   = a_big ? mant_a : mant_b;
  assign mant_small = a_big ? mant_b : mant_a;
  assign diff_ab    = 8'(add_32({24'd0, exp_a}, {24'd0, ~exp_b}, 1'b1));
  assign diff_ba    = 8'(add_32({24'd0, exp_b}, {24'd0, ~exp_a}, 1'b1));
  assign shift      = a_big ? diff_ab : diff_ba;

  // Near path: subtraction with exponents at most one apart
  // The result is exact, and it is used only when it needs a left shift.
  logic        exp_odd;
  logic        near_case;
  logic [24:0] near_small;
  logic [24:0] near_diff;
  logic        near_sel;

  assign exp_odd    = exp_a[0] ^ exp_b[0];
  assign near_case  = subtract & (shift[7:1] == 7'd0);
  assign near_small = exp_odd ? {1'b0, mant_small} : {mant_small, 1'b0};
  assign near_diff  = 25'(add_32({7'd0, mant_big, 1'b0}, {7'd0, ~near_small}, 1'b1));
  assign near_sel   = near_case & ~near_diff[24];

  // Far path: align the smaller operand with guard, round and sticky bits
  // Shifts past 26 leave only the sticky bit.
  logic        saturate;
  logic [4:0]  amount;
  logic [49:0] spread;
  logic [26:0] aligned;

  assign saturate = (shift[7:5] != 3'd0) | (shift[4] & shift[3] & (shift[2] | (shift[1] & shift[0])));
  assign amount   = saturate ? 5'd26 : shift[4:0];
  assign spread   = {mant_small, 26'd0} >> amount;
  assign aligned  = {spread[49:24], (spread[23:0] != 24'd0)};

  // Middle register
  logic        mid_special;
  logic        mid_special_sign;
  logic        mid_special_max;
  logic        mid_special_nan;
  logic        mid_sign;
  logic        mid_subtract;
  logic        mid_near;
  logic [7:0]  mid_exp;
  logic [22:0] mid_frac;
  logic [26:0] mid_aligned;
  logic [23:0] mid_near_diff;

  always_ff @(posedge mid_clk) begin
    mid_special      <= special;
    mid_special_sign <= special_sign;
    mid_special_max  <= special_max;
    mid_special_nan  <= special_nan;
    mid_sign         <= sign_big;
    mid_subtract     <= subtract;
    mid_near         <= near_sel;
    mid_exp          <= exp_big;
    mid_frac         <= mant_big[22:0];
    mid_aligned      <= aligned;
    mid_near_diff    <= near_diff[23:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add, normalize, round, pack
  // ---------------------------------------------------------------------------

  // Far path sum
  // The larger operand has its hidden bit set on every path that is not a
  // special result.
  logic [27:0] far_big;
  logic [27:0] far_small;
  logic [27:0] far_sum;

  assign far_big   = {2'b01, mid_frac, 3'b000};
  assign far_small = {1'b0, mid_aligned} ^ {28{mid_subtract}};
  assign far_sum   = 28'(add_32({4'd0, far_big}, {4'd0, far_small}, mid_subtract));

  // One-bit normalization
  logic        far_carry;
  logic        far_keep;
  logic [23:0] far_mant;
  logic        far_guard;
  logic        far_sticky;

  assign far_carry  = far_sum[27];
  assign far_keep   = far_sum[26];
  assign far_mant   = far_carry ? far_sum[27:4] : (far_keep ? far_sum[26:3] : far_sum[25:2]);
  assign far_guard  = far_carry ? far_sum[3] : (far_keep ? far_sum[2] : far_sum[1]);
  assign far_sticky = far_carry ? (far_sum[2:0] != 3'd0) : (far_keep ? (far_sum[1:0] != 2'd0) : far_sum[0]);

  // Rounding, increment formed ahead of the decision
  // An all-ones significand that rounds up carries into the exponent and
  // leaves a zero fraction.
  logic        round_up;
  logic [22:0] far_next;
  logic [22:0] far_frac;
  logic        round_carry;

  assign round_up    = far_guard & (far_sticky | far_mant[0]);
  assign far_next    = 23'(add_32({9'd0, far_mant[22:0]}, 32'd0, 1'b1));
  assign far_frac    = round_up ? far_next : far_mant[22:0];
  assign round_carry = round_up & (&far_mant);

  // Far exponent candidates
  // Only a larger operand at 253 or 254 can overflow after normalization and
  // rounding.
  logic [7:0] exp_down;
  logic [7:0] exp_up;
  logic [7:0] exp_up2;
  logic       top_253;
  logic       top_254;
  logic [7:0] far_exp;
  logic       far_overflow;

  assign exp_down = 8'(add_32({24'd0, mid_exp}, 32'hffff_ffff, 1'b0));
  assign exp_up   = 8'(add_32({24'd0, mid_exp}, 32'd0, 1'b1));
  assign exp_up2  = 8'(add_32({24'd0, mid_exp}, 32'd1, 1'b1));
  assign top_253  = (mid_exp == 8'd253);
  assign top_254  = (mid_exp == 8'd254);

  always_comb begin
    if (far_carry) begin
      far_exp      = round_carry ? exp_up2 : exp_up;
      far_overflow = top_254 | (round_carry & top_253);
    end else if (far_keep) begin
      far_exp      = round_carry ? exp_up : mid_exp;
      far_overflow = round_carry & top_254;
    end else begin
      far_exp      = round_carry ? mid_exp : exp_down;
      far_overflow = 1'b0;
    end
  end

  // Near path normalization
  // A marker bit below the difference limits the count to 24, which is also
  // the all-zero case.
  logic [4:0]  near_zeros;
  logic [22:0] near_frac;
  logic [8:0]  near_exp;
  logic [7:0]  near_field;
  logic        near_zero;
  logic        near_under;

  assign near_zeros = leading_zeros({mid_near_diff, 1'b1, 7'd0});
  assign near_frac  = 23'(mid_near_diff << near_zeros);
  assign near_exp   = 9'(add_32({24'd0, exp_down}, {27'h7ff_ffff, ~near_zeros}, 1'b1));
  assign near_field = near_exp[7:0];
  assign near_zero  = (near_zeros == 5'd24);
  assign near_under = near_exp[8] | (near_field == 8'd0);

  // Result select and pack
  logic [31:0] result;

  always_comb begin
    if (mid_special) begin
      result = {mid_special_sign, {8{mid_special_max}}, mid_special_nan, 22'd0};
    end else if (mid_near) begin
      if (near_zero) begin
        result = 32'd0;
      end else if (near_under) begin
        result = {mid_sign, 31'd0};
      end else begin
        result = {mid_sign, near_field, near_frac};
      end
    end else if (far_overflow) begin
      result = {mid_sign, 8'hff, 23'd0};
    end else begin
      result = {mid_sign, far_exp, far_frac};
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= result;
  end

endmodule

// ============================================================================
// srt_kalman_gain.sv : Kalman gain and rotation update of one bin
// ============================================================================

module srt_kalman_gain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [62:0]  in_state_x,
  input  logic [125:0] in_state_l,
  input  logic [62:0]  in_error,
  input  logic [35:0]  in_w,
  input  logic [62:0]  in_pred,
  input  logic [62:0]  ref_step,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  output logic         x_valid,
  output logic [7:0]   x_tag,
  output logic [62:0]  x_new,
  output logic         k_valid,
  output logic [7:0]   k_tag,
  output logic [197:0] k_gain,
  output logic [3:0]   k_exponent,
  output logic [125:0] k_state_l,
  output logic [35:0]  k_w,
  output logic [19:0]  k_q,
  output logic [19:0]  k_r,
  output logic [62:0]  k_x
);

  // The schedule below places x in cycle 23, the gain exponent in cycle 32
  // and the gain mantissas in cycle 33, for KALMAN_LATENCY_X = 24 and
  // KALMAN_LATENCY_K = 34.
  localparam int LAST   = srt_pkg::KALMAN_LATENCY_K;
  localparam int X_DONE = srt_pkg::KALMAN_LATENCY_X - 1;
  localparam int K_DONE = srt_pkg::KALMAN_LATENCY_K - 1;

  typedef logic [95:0] wide_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Entry of the symmetric pair (i, j) in the order 00 11 22 10 20 21
  function automatic int pair(input int i, input int j);
    if (i == j)
      return i;
    if (i + j == 1)
      return 3;
    if (i + j == 2)
      return 4;
    return 5;
  endfunction

  // Entry i of a table held as hexadecimal digits, entry 0 rightmost
  function automatic int digit(input logic [47:0] table_digits, input int index);
    return int'(table_digits[4*index +: 4]);
  endfunction

  // Prefix sum of two rows, a Kogge-Stone tree of 96 bits written on whole
  // words, so that the elaborator unrolls seven steps rather than one per
  // bit. Unused high bits fall away in synthesis.
  function automatic wide_t wide_add(input wide_t a, input wide_t b, input logic carry_in);
    wide_t generate_bits;
    wide_t propagate_bits;
    wide_t half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 96; distance = 2 * distance) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & (propagate_bits << distance);
    end
    return half_sum ^ {generate_bits[94:0], carry_in};
  endfunction

  // Position of the leading 1 plus one, 0 for a zero value, as a tree of
  // half-width selections
  function automatic logic [7:0] bit_length(input logic [127:0] value);
    logic [127:0]      found;
    logic [127:0][6:0] position;
    found    = value;
    position = '0;
    for (int level = 1; level <= 7; level++) begin
      for (int g = 0; g < 64; g++) begin
        if (g < (128 >> level)) begin
          logic high;
          high        = found[2*g+1];
          position[g] = high ? (7'(1 << (level - 1)) | position[2*g+1]) : position[2*g];
          found[g]    = high | found[2*g];
        end
      end
    end
    return found[0] ? 8'(position[0]) + 8'd1 : 8'd0;
  endfunction

  // Leading 1 of a value alone, from an OR of every bit above it
  function automatic logic [63:0] leading_one(input logic [63:0] value);
    logic [63:0] below;
    below = value;
    for (int distance = 1; distance < 64; distance = 2 * distance)
      below = below | (below >> distance);
    return below & ~(below >> 1);
  endfunction

  // round_shift(T 2^18, scale) into 30 bits, as (T 2^19 >> scale + 1) >> 1
  function automatic logic [29:0] normalize(input logic [47:0] value, input logic [5:0] scale);
    wide_t       shifted;
    logic [30:0] rounded;
    shifted = wide_t'($signed(value)) << 19;
    shifted = wide_t'($signed(shifted) >>> scale);
    rounded = shifted[30:0] + 31'd1;
    return rounded[30:1];
  endfunction

  // round_shift(adj, width - 33) into 35 bits, both shift directions
  function automatic logic [34:0] scale_adjugate(input logic [58:0] value, input logic [5:0] width);
    wide_t       shifted;
    logic [35:0] rounded;
    shifted = wide_t'($signed(value)) << 34;
    shifted = wide_t'($signed(shifted) >>> width);
    rounded = shifted[35:0] + 36'd1;
    return rounded[35:1];
  endfunction

  // Right shift of a saturating shift, max(shift + SPAN, 0), for a shift
  // taken in [-SPAN, 95 - SPAN]. A left shift beyond SPAN saturates any
  // nonzero value exactly as SPAN does, so the amount stops there.
  function automatic logic [7:0] shift_amount(input logic signed [7:0] shift, input int span);
    logic signed [8:0] amount;
    amount = 9'(shift) + 9'(span);
    return (amount < 0) ? 8'd0 : 8'(amount);
  endfunction

  // (value >> shift) saturated to BITS, given the amount above. The result
  // overflows when a bit unlike the sign lies at or above position
  // shift + BITS - 1 of value, which a mask decoded from the amount finds
  // without the upper bits of the shifter.
  function automatic wide_t shift_saturate(input wide_t value, input logic [7:0] amount,
                                           input int span, input int bits);
    wide_t             shifted;
    wide_t             mask;
    logic signed [9:0] top;
    logic              sign;
    logic              over;
    shifted = value << span;
    shifted = wide_t'($signed(shifted) >>> amount);
    sign    = value[95];
    top     = 10'(amount) - 10'(span) + 10'(bits);
    mask    = (top <= 10'sd1) ? '1 : ~((wide_t'(1) << (top - 10'sd1)) - wide_t'(1));
    over    = ((value ^ {96{sign}}) & mask) != '0 || (sign && top <= 10'sd0);
    if (over)
      return sign ? ~(wide_t'(-1) >> (97 - bits)) : (wide_t'(-1) >> (97 - bits));
    return shifted;
  endfunction

  // Bits of |value| with its leading 1 in place, the complement for a
  // negative value with one more bit where |value| is a power of 2
  function automatic logic [63:0] magnitude_bits(input logic [63:0] value);
    logic [63:0] complement;
    logic        power;
    complement = value ^ {64{value[63]}};
    power      = value[63] && ((complement >> 1) & ~complement) == '0;
    return complement | (power ? {complement[62:0], 1'b1} : '0);
  endfunction

  // floor(T / 2^(drop - 13)) saturated to 48 bits, given the amount
  // max(drop + 34, 0). The result fits where no bit unlike the sign lies at
  // or above the amount. A left shift beyond 47 saturates a nonzero T as 47
  // does, and the gain then saturates at every exponent.
  function automatic logic [47:0] prescale(input logic [63:0] value, input logic [7:0] amount);
    logic [127:0] shifted;
    logic         sign;
    sign    = value[63];
    shifted = {{17{sign}}, value, 47'd0};
    shifted = 128'($signed(shifted) >>> amount);
    if (((value ^ {64{sign}}) >> amount) != '0)
      return sign ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    return shifted[47:0];
  endfunction

  // sat(rnd(Z >> (exponent + 13)), 22) of a prescaled sum, as Z >> (exponent
  // + 12) saturated to 23 bits, plus 1 and halved. Only 2^22 - 1 rounds
  // beyond 22 bits.
  function automatic logic [21:0] mantissa(input logic [47:0] value, input logic [3:0] exponent);
    logic [22:0] limited;
    logic [23:0] rounded;
    logic        sign;
    sign    = value[47];
    limited = 23'($signed(value) >>> (6'(exponent) + 6'd12));
    if (((value ^ {48{sign}}) >> (6'(exponent) + 6'd34)) != '0)
      limited = sign ? {1'b1, 22'd0} : {1'b0, {22{1'b1}}};
    rounded = {limited[22], limited} + 24'd1;
    if (rounded[23:22] == 2'b01)
      return {1'b0, {21{1'b1}}};
    return rounded[22:1];
  endfunction

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  // step[c] marks cycle c after in_valid. Bins are at least 8 cycles apart,
  // so a register written in cycle c holds until cycle c + 8, and every
  // shared multiplier group serves one bin within 8 consecutive cycles.
  logic [LAST:1] step_q;
  logic [LAST:0] step;

  assign step = {step_q, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step[LAST-1:0];
  end

  // --------------------------------------------------------------------------
  // Input capture and pass-through
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [62:0]  pred;
    logic [7:0]   tag;
    logic [125:0] state_l;
    logic [35:0]  w;
    logic [19:0]  q;
    logic [19:0]  r;
  } pass_t;

  pass_t        pass_r;
  pass_t        pass_b;
  pass_t        pass_c;
  pass_t        pass_d;
  pass_t        pass_e;
  logic [125:0] state_l_r;
  logic [35:0]  w_word_r;

  always_ff @(posedge clk) begin
    if (step[0])
      pass_r <= {in_pred, in_tag, in_state_l, in_w, cfg_q, cfg_r};
    if (step[8])
      pass_b <= pass_r;
    if (step[16])
      pass_c <= pass_b;
    if (step[24])
      pass_d <= pass_c;
    if (step[32])
      pass_e <= pass_d;
  end

  assign state_l_r = pass_r.state_l;
  assign w_word_r  = pass_r.w;

  // --------------------------------------------------------------------------
  // E1, E2 products and innovation
  // --------------------------------------------------------------------------

  // Products of L L^T on five units in cycles 1 and 2, factors given in
  // the state order 00 11 22 10 20 21. Units 0-2 add their cycle 1 rows in
  // cycle 2, units 3 and 4 hand theirs to kept_sum_r and start afresh.
  //   unit 0: 11.11, then 10.10    entry 11
  //   unit 1: 20.20, then 21.21    entry 22, with unit 3
  //   unit 2: 20.10, then 21.11    entry 21
  //   unit 3: 00.00, then 22.22    entry 00 kept, entry 22
  //   unit 4: 10.00, then 20.00    entry 10 kept, entry 20
  localparam logic [19:0] SQUARE_A_1 = 20'h30441;
  localparam logic [19:0] SQUARE_B_1 = 20'h00341;
  localparam logic [19:0] SQUARE_A_2 = 20'h42553;
  localparam logic [19:0] SQUARE_B_2 = 20'h02153;

  // Products of w w^T in the order 00 11 22 10 20 21
  localparam logic [23:0] NOISE_A = 24'h221210;
  localparam logic [23:0] NOISE_B = 24'h100210;

  logic signed [20:0] l_value [6];
  logic signed [11:0] w_value [3];
  logic [20:0]        e_a      [5];
  logic [20:0]        e_b      [5];
  logic [43:0]        e_addend [5];
  logic [43:0]        e_feed   [5];
  wire [4:0][43:0]    e_sum;
  wire [4:0][43:0]    e_carry;
  logic [4:0][43:0]   e_sum_r;
  logic [4:0][43:0]   e_carry_r;
  logic [1:0][43:0]   kept_sum_r;
  logic [1:0][43:0]   kept_carry_r;
  logic [5:0][25:0]   noise_r;
  logic [2:0][22:0]   nu_sum;
  logic [2:0][22:0]   nu_carry;
  logic [2:0][22:0]   nu_sum_r;
  logic [2:0][22:0]   nu_carry_r;
  logic [2:0][22:0]   nu_b;

  always_comb begin
    for (int k = 0; k < 6; k++)
      l_value[k] = state_l_r[21*k +: 21];
    for (int k = 0; k < 3; k++)
      w_value[k] = w_word_r[12*k +: 12];
    for (int t = 0; t < 5; t++) begin
      e_a[t]      = l_value[step[2] ? digit(48'(SQUARE_A_2), t) : digit(48'(SQUARE_A_1), t)];
      e_b[t]      = l_value[step[2] ? digit(48'(SQUARE_B_2), t) : digit(48'(SQUARE_B_1), t)];
      e_addend[t] = (step[2] && t < 3) ? e_sum_r[t] : '0;
      e_feed[t]   = (step[2] && t < 3) ? e_carry_r[t] : '0;
    end
  end

  for (genvar t = 0; t < 5; t++) begin : g_square
    srt_kalman_gain_tree #(
      .A_WIDTH (21),
      .B_WIDTH (21),
      .WIDTH   (44)
    ) u_product (
      .a            (e_a[t]),
      .b            (e_b[t]),
      .negate       (1'b0),
      .addend_sum   (e_addend[t]),
      .addend_carry (e_feed[t]),
      .sum_row      (e_sum[t]),
      .carry_row    (e_carry[t])
    );
  end

  // nu = (xs - st) + e - xp, exact in 23 bits, as xs + ~st + e + ~xp + 2.
  // The carry-save rows are taken from the ports in cycle 0 and added in
  // cycle 1, because the step operand arrives through its select. nu is
  // copied in cycle 8 for h.
  logic [2:0][22:0] nu_r;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [22:0] a;
      logic [22:0] b;
      logic [22:0] c;
      logic [22:0] d;
      logic [22:0] sum_1;
      logic [22:0] carry_1;
      logic [22:0] majority;
      a           = 23'($signed(in_state_x[21*k +: 21]));
      b           = ~23'($signed(ref_step[21*k +: 21]));
      c           = 23'($signed(in_error[21*k +: 21]));
      d           = ~23'($signed(in_pred[21*k +: 21]));
      majority    = (a & b) | (a & c) | (b & c);
      sum_1       = a ^ b ^ c;
      carry_1     = {majority[21:0], 1'b1};
      majority    = (sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d);
      nu_sum[k]   = sum_1 ^ carry_1 ^ d;
      nu_carry[k] = {majority[21:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      nu_sum_r   <= nu_sum;
      nu_carry_r <= nu_carry;
    end
    if (step[1])
      for (int k = 0; k < 3; k++)
        nu_r[k] <= 23'(wide_add(wide_t'(nu_sum_r[k]), wide_t'(nu_carry_r[k]), 1'b1));
    if (step[8])
      nu_b <= nu_r;
    if (step[1] || step[2]) begin
      e_sum_r   <= e_sum;
      e_carry_r <= e_carry;
    end
    if (step[1]) begin
      kept_sum_r   <= e_sum[4:3];
      kept_carry_r <= e_carry[4:3];
    end
    if (step[2])
      for (int k = 0; k < 6; k++)
        noise_r[k] <= 26'($signed(w_value[digit(48'(NOISE_A), k)]))
                      * 26'($signed(w_value[digit(48'(NOISE_B), k)]))
                      + ((k < 3) ? 26'(pass_r.q) + 26'(pass_r.r) : 26'd0);
  end

  // --------------------------------------------------------------------------
  // E1, E2 sums
  // --------------------------------------------------------------------------

  // T = L L^T + (w w^T + (q + r) I) 2^18 and P = L L^T + q I 2^18, so that
  // S = T 2^18 and Pm = P 2^18. Each entry has one adder, T in cycle 3 and
  // P in cycle 4.
  logic [4:0][43:0] entry_rows [6];
  wire [5:0][43:0]  entry_sum;
  wire [5:0][43:0]  entry_carry;
  logic [5:0][43:0] entry_total;
  logic [5:0][43:0] t_r;
  logic [5:0][43:0] p_r;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      entry_rows[k] = '0;
      case (k)
        0:       entry_rows[k][1:0] = {kept_carry_r[0], kept_sum_r[0]};
        1:       entry_rows[k][1:0] = {e_carry_r[0], e_sum_r[0]};
        2:       entry_rows[k][3:0] = {e_carry_r[3], e_sum_r[3], e_carry_r[1], e_sum_r[1]};
        3:       entry_rows[k][1:0] = {kept_carry_r[1], kept_sum_r[1]};
        4:       entry_rows[k][1:0] = {e_carry_r[4], e_sum_r[4]};
        default: entry_rows[k][1:0] = {e_carry_r[2], e_sum_r[2]};
      endcase
      if (step[3])
        entry_rows[k][4] = 44'($signed(noise_r[k])) << 18;
      else if (k < 3)
        entry_rows[k][4] = 44'(pass_r.q) << 18;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_entry
    srt_kalman_gain_csa #(
      .WIDTH (44),
      .ROWS  (5)
    ) u_rows (
      .rows      (entry_rows[k]),
      .sum_row   (entry_sum[k]),
      .carry_row (entry_carry[k])
    );

    assign entry_total[k] = 44'(wide_add(wide_t'(entry_sum[k]), wide_t'(entry_carry[k]), 1'b0));
  end

  always_ff @(posedge clk) begin
    if (step[3])
      t_r <= entry_total;
    if (step[4])
      p_r <= entry_total;
  end

  // --------------------------------------------------------------------------
  // E3 common scale
  // --------------------------------------------------------------------------

  // The diagonal of T is never negative, so the leading 1 of the largest is
  // that of their OR. scale = max(0, top - 28) with top = length + 18.
  // T and P are sums of positive semi-definite terms for every input, so no
  // entry of Sn or Pn exceeds 2^28 and 30 bits hold them.
  logic [5:0]       scale_r;
  logic [5:0][29:0] sn_r;
  logic [5:0][29:0] pn_r;
  logic [5:0][29:0] pn_b;
  logic [5:0][29:0] pn_c;

  // One shifter an entry forms Sn in cycle 5 and Pn in cycle 6
  logic [5:0][29:0] scaled_entry;

  always_comb begin
    for (int k = 0; k < 6; k++)
      scaled_entry[k] = normalize(48'($signed(step[6] ? p_r[k] : t_r[k])), scale_r);
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      logic [7:0] length;
      length  = bit_length(128'(t_r[0] | t_r[1] | t_r[2]));
      scale_r <= (length > 8'd10) ? 6'(length - 8'd10) : 6'd0;
    end
    if (step[5])
      sn_r <= scaled_entry;
    if (step[6])
      pn_r <= scaled_entry;
    if (step[14])
      pn_b <= pn_r;
    if (step[22])
      pn_c <= pn_b;
  end


  // --------------------------------------------------------------------------
  // Group 1: E4 adjugate, determinant and h
  // --------------------------------------------------------------------------

  // Cycles 6, 7: adjugate entry t on unit t, the second product negated
  // Cycles 9, 10: determinant term k on unit k, high slice of adj then low
  // Cycles 9-12: h_i on unit 3 + i (three high slices, then low slice 0)
  //              and on unit i in cycles 11, 12 (low slices 1 and 2, the
  //              rounding row of h with the first)
  // A unit adds its own rows when it holds, moved up 30 bits when it lifts,
  // so the high slices are summed before the low slice is added.
  localparam int G1_A = 31;
  localparam int G1_B = 30;
  localparam int G1_W = 90;

  // Operands of the adjugate products, entry by entry, the second negated
  localparam logic [47:0] ADJ_A = 48'h044325304051;
  localparam logic [47:0] ADJ_B = 48'h531534314252;

  function automatic logic [G1_A-1:0] adj_slice(input logic [58:0] value, input logic high);
    return high ? G1_A'($signed(value[58:30])) : {1'b0, value[29:0]};
  endfunction

  logic [G1_A-1:0]       g1_a      [6];
  logic [G1_B-1:0]       g1_b      [6];
  logic                 g1_negate [6];
  logic                 g1_hold   [6];
  logic                 g1_lift   [6];
  logic                 g1_load   [6];
  logic [G1_W-1:0]       g1_addend [6];
  logic [G1_W-1:0]       g1_feed   [6];
  wire [5:0][G1_W-1:0]   g1_sum;
  wire [5:0][G1_W-1:0]   g1_carry;
  logic [5:0][G1_W-1:0]  g1_sum_r;
  logic [5:0][G1_W-1:0]  g1_carry_r;
  logic [5:0][58:0]     adj_r;
  logic [45:0]          round_r;

  always_comb begin
    int k;
    k = 0;
    for (int t = 0; t < 6; t++) begin
      g1_a[t]      = '0;
      g1_b[t]      = '0;
      g1_negate[t] = 1'b0;
      g1_hold[t]   = 1'b0;
      g1_lift[t]   = 1'b0;
      g1_load[t]   = 1'b0;
      if (step[6] || step[7]) begin
        g1_a[t]      = G1_A'($signed(sn_r[digit(ADJ_A, 2*t + int'(step[7]))]));
        g1_b[t]      = G1_B'($signed(sn_r[digit(ADJ_B, 2*t + int'(step[7]))]));
        g1_negate[t] = step[7];
        g1_hold[t]   = step[7];
        g1_load[t]   = 1'b1;
      end
      if (t < 3 && (step[9] || step[10])) begin
        g1_a[t]    = adj_slice(adj_r[pair(t, 0)], step[9]);
        g1_b[t]    = G1_B'($signed(sn_r[pair(0, t)]));
        g1_hold[t] = step[10];
        g1_lift[t] = step[10];
        g1_load[t] = 1'b1;
      end
      if (t < 3 && (step[11] || step[12])) begin
        g1_a[t]    = adj_slice(adj_r[pair(t, step[11] ? 1 : 2)], 1'b0);
        g1_b[t]    = G1_B'($signed(nu_b[step[11] ? 1 : 2]));
        g1_hold[t] = step[12];
        g1_load[t] = 1'b1;
      end
      if (t >= 3 && (step[9] || step[10] || step[11] || step[12])) begin
        k = step[10] ? 1 : (step[11] ? 2 : 0);
        g1_a[t]    = adj_slice(adj_r[pair(t - 3, k)], !step[12]);
        g1_b[t]    = G1_B'($signed(nu_b[k]));
        g1_hold[t] = !step[9];
        g1_lift[t] = step[12];
        g1_load[t] = 1'b1;
      end
      g1_addend[t] = g1_hold[t] ? (g1_lift[t] ? g1_sum_r[t] << 30 : g1_sum_r[t])
                                : ((t < 3 && step[11]) ? G1_W'(round_r) : '0);
      g1_feed[t]   = g1_hold[t] ? (g1_lift[t] ? g1_carry_r[t] << 30 : g1_carry_r[t]) : '0;
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_unit_g1
    srt_kalman_gain_tree #(
      .A_WIDTH (G1_A),
      .B_WIDTH (G1_B),
      .WIDTH   (G1_W)
    ) u_product (
      .a            (g1_a[t]),
      .b            (g1_b[t]),
      .negate       (g1_negate[t]),
      .addend_sum   (g1_addend[t]),
      .addend_carry (g1_feed[t]),
      .sum_row      (g1_sum[t]),
      .carry_row    (g1_carry[t])
    );

    always_ff @(posedge clk) begin
      if (g1_load[t]) begin
        g1_sum_r[t]   <= g1_sum[t];
        g1_carry_r[t] <= g1_carry[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group 1 sums
  // --------------------------------------------------------------------------

  // Adders 0-2 take the adjugate in cycle 8, the determinant (adder 0) in
  // cycle 11 and h_i in cycle 13. Adders 3-5 take the adjugate only.
  //
  // width is the length of the largest |adj|. A negative entry enters the
  // OR as its complement, which has the leading 1 of the magnitude unless the
  // magnitude is a power of 2, where the complement is all ones below it and
  // one more bit is set.
  logic [5:0][G1_W-1:0]  merge_rows [3];
  wire [2:0][G1_W-1:0]   merge_sum;
  wire [2:0][G1_W-1:0]   merge_carry;
  wide_t                merge_total [6];
  logic [57:0]          magnitude_or;
  logic [57:0]          magnitude_or_r;
  logic [5:0]           width_r;
  logic [G1_W-1:0]       det_raw_r;
  logic [2:0][G1_W-1:0]  triple_r;
  logic [2:0][36:0]     h_r;
  wide_t                h_shifted;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      merge_rows[t]    = '0;
      merge_rows[t][0] = g1_sum_r[t];
      merge_rows[t][1] = g1_carry_r[t];
      if (step[11] && t == 0)
        for (int u = 1; u < 3; u++) begin
          merge_rows[t][2*u]   = g1_sum_r[u];
          merge_rows[t][2*u+1] = g1_carry_r[u];
        end
      if (step[13]) begin
        merge_rows[t][2] = g1_sum_r[3+t];
        merge_rows[t][3] = g1_carry_r[3+t];
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_merge
    srt_kalman_gain_csa #(
      .WIDTH (G1_W),
      .ROWS  (6)
    ) u_rows (
      .rows      (merge_rows[t]),
      .sum_row   (merge_sum[t]),
      .carry_row (merge_carry[t])
    );
  end

  always_comb begin
    for (int t = 0; t < 3; t++)
      merge_total[t] = wide_add(wide_t'(merge_sum[t]), wide_t'(merge_carry[t]), 1'b0);
    for (int t = 3; t < 6; t++)
      merge_total[t] = wide_add(wide_t'(g1_sum_r[t][59:0]), wide_t'(g1_carry_r[t][59:0]), 1'b0);
  end

  // The OR is formed from adj_r in cycle 9, the length and the rounding row
  // from it in cycle 10, a cycle before round_r is first used.
  always_comb begin
    magnitude_or = '0;
    for (int t = 0; t < 6; t++) begin
      logic [57:0] complement;
      logic        power;
      complement   = adj_r[t][57:0] ^ {58{adj_r[t][58]}};
      power        = adj_r[t][58] && ((complement >> 1) & ~complement) == '0;
      magnitude_or = magnitude_or | complement | (power ? {complement[56:0], 1'b1} : '0);
    end
  end

  // The rounding row of h, 2^(width - 13), is the leading 1 of the OR moved
  // down 12 bits, so it is formed beside the length rather than decoded
  // from it.
  always_ff @(posedge clk) begin
    if (step[8])
      for (int t = 0; t < 6; t++)
        adj_r[t] <= merge_total[t][58:0];
    if (step[9])
      magnitude_or_r <= magnitude_or;
    if (step[10]) begin
      width_r <= 6'(bit_length(128'(magnitude_or_r)));
      round_r <= 46'(leading_one(64'(magnitude_or_r)) >> 12);
    end
    if (step[11])
      det_raw_r <= G1_W'(merge_total[0]);
    if (step[13])
      for (int i = 0; i < 3; i++)
        triple_r[i] <= G1_W'(merge_total[i]);
    if (step[14] || step[15] || step[16])
      h_r[step[14] ? 0 : (step[15] ? 1 : 2)] <= h_shifted[36:0];
  end

  // One shifter forms h_k in cycle 14 + k, each ready a cycle before its
  // first product
  always_comb begin
    h_shifted = wide_t'($signed(triple_r[step[14] ? 0 : (step[15] ? 1 : 2)])) << 12;
    h_shifted = wide_t'($signed(h_shifted) >>> width_r);
  end

  // --------------------------------------------------------------------------
  // E5 determinant length and the scaled adjugate
  // --------------------------------------------------------------------------

  // det = max(raw, 1), so n = 1 when raw is zero or negative
  logic [87:0]      det_r;
  logic [6:0]       length_r;
  logic [6:0]       lead_r;
  logic [5:0][34:0] adj_scaled_r;

  // Two shifters scale the entries in cycles 14-16, each ready for its
  // product in cycle 22 or 23: 0 and 3, then 4 and 1, then 5 and 2
  localparam logic [23:0] SCALE_ORDER = 24'h251430;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++)
      if (step[14+s])
        for (int m = 0; m < 2; m++)
          adj_scaled_r[digit(48'(SCALE_ORDER), 2*s + m)]
            <= scale_adjugate(adj_r[digit(48'(SCALE_ORDER), 2*s + m)], width_r);
    if (step[12]) begin
      logic [7:0] length;
      length = bit_length(128'(det_raw_r));
      if (det_raw_r[G1_W-1] || length == 8'd0) begin
        det_r    <= 88'd1;
        length_r <= 7'd1;
        lead_r   <= 7'd87;
      end else begin
        det_r    <= det_raw_r[87:0];
        length_r <= 7'(length);
        lead_r   <= 7'(8'd88 - length);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group 2: reciprocal and u
  // --------------------------------------------------------------------------

  // Unit 0: md rd in cycles 14 and 18, rd e in 16 and 20, u_0 in 15, 17, 19
  // Unit 1: u_1 in cycles 15-17, u_2 in 18-20
  // md holds the leading 32 bits of det. The first Newton product is negated
  // with 2^64 + 2^31 - 1 added, so its sum shifted by 31 is
  // e = 2^33 - (md rd >> 31) with no second carry chain. Over the seed table
  // rd stays in [2^31, 2^32) and e below 2^34; rd is kept in 34 bits and e
  // in 36. The rounding row of u enters with its first product.
  localparam int G2_A = 37;
  localparam int G2_B = 34;
  localparam int G2_W = 70;

  logic [31:0]          md_r;
  logic [32:0]          seed;
  logic [33:0]          rd0_r;
  logic [33:0]          rd_r;
  logic [35:0]          e_r;
  logic [31:0]          md_in;
  logic signed [7:0]    update_shift;
  logic signed [7:0]    update_shift_r;
  logic [7:0]           update_amount_r;
  logic signed [7:0]    drop_r;
  logic signed [7:0]    drop_b;
  logic [7:0]           prescale_amount_r;
  logic signed [7:0]    threshold_r;
  logic [G2_W-1:0]       u_round;

  always_comb begin
    logic [87:0] normalized;
    normalized = det_r << lead_r;
    md_in      = normalized[87:56];
  end

  srt_kalman_gain_rom u_seed (
    .index (md_in[30:24]),
    .seed  (seed)
  );

  // total - 33 of the model, whose rounding row for u is formed with it
  assign update_shift = 8'sd10 + 8'(length_r) - 8'(width_r);

  logic [G2_A-1:0]       g2_a      [2];
  logic [G2_B-1:0]       g2_b      [2];
  logic                 g2_negate [2];
  logic                 g2_hold   [2];
  logic [G2_W-1:0]       g2_addend [2];
  logic [G2_W-1:0]       g2_feed   [2];
  wire [1:0][G2_W-1:0]   g2_sum;
  wire [1:0][G2_W-1:0]   g2_carry;
  logic [G2_W-1:0]       newton_sum_r;
  logic [G2_W-1:0]       newton_carry_r;
  logic [1:0][G2_W-1:0]  u_sum_r;
  logic [1:0][G2_W-1:0]  u_carry_r;

  // Rounding row of u, decoded from the registered shift where it is used
  assign u_round = (update_shift_r >= 8'sd1)
                   ? G2_W'(1) << (((update_shift_r > 8'sd68) ? 8'sd68 : update_shift_r) - 8'sd1) : '0;

  always_comb begin
    int i;
    int k;
    i = 0;
    k = 0;
    for (int m = 0; m < 2; m++) begin
      g2_a[m]      = '0;
      g2_b[m]      = '0;
      g2_negate[m] = 1'b0;
      g2_hold[m]   = 1'b0;
      g2_addend[m] = '0;
      g2_feed[m]   = '0;
    end
    if (step[14] || step[18]) begin
      g2_a[0]      = G2_A'(step[14] ? rd0_r : rd_r);
      g2_b[0]      = G2_B'(md_r);
      g2_negate[0] = 1'b1;
      g2_addend[0] = (G2_W'(1) << 64) + (G2_W'(1) << 31) - G2_W'(1);
    end
    if (step[16] || step[20]) begin
      g2_a[0] = G2_A'($signed(e_r));
      g2_b[0] = G2_B'(step[16] ? rd0_r : rd_r);
    end
    if (step[15] || step[17] || step[19]) begin
      k = step[15] ? 0 : (step[17] ? 1 : 2);
      g2_a[0]      = G2_A'($signed(h_r[k]));
      g2_b[0]      = G2_B'($signed(pn_b[pair(0, k)]));
      g2_hold[0]   = !step[15];
      g2_addend[0] = step[15] ? u_round : u_sum_r[0];
    end
    for (int s = 15; s <= 20; s++)
      if (step[s]) begin
        i = (s <= 17) ? 1 : 2;
        k = (s - 15) % 3;
        g2_a[1]      = G2_A'($signed(h_r[k]));
        g2_b[1]      = G2_B'($signed(pn_b[pair(i, k)]));
        g2_hold[1]   = k != 0;
        g2_addend[1] = (k == 0) ? u_round : u_sum_r[1];
      end
    for (int m = 0; m < 2; m++)
      g2_feed[m] = g2_hold[m] ? u_carry_r[m] : '0;
  end

  for (genvar m = 0; m < 2; m++) begin : g_unit_g2
    srt_kalman_gain_tree #(
      .A_WIDTH (G2_A),
      .B_WIDTH (m == 0 ? G2_B : 30),
      .WIDTH   (G2_W)
    ) u_product (
      .a            (g2_a[m]),
      .b            (g2_b[m][(m == 0 ? G2_B : 30)-1:0]),
      .negate       (g2_negate[m]),
      .addend_sum   (g2_addend[m]),
      .addend_carry (g2_feed[m]),
      .sum_row      (g2_sum[m]),
      .carry_row    (g2_carry[m])
    );
  end

  // --------------------------------------------------------------------------
  // Group 2 sums
  // --------------------------------------------------------------------------

  // u'' = round_shift(u, total - 33) is saturated to 26 bits, since
  // rd >= 2^31 makes any value beyond that saturate x+ as well. The add and
  // the shift of u share one cycle: u_1 in cycle 18, u_0 in 20, u_2 in 21.
  logic [2:0][25:0] update_r;
  wide_t            newton_total;
  wide_t            u_total;

  assign newton_total = wide_add(wide_t'(newton_sum_r), wide_t'(newton_carry_r), 1'b0);
  assign u_total      = step[20] ? wide_add(wide_t'(u_sum_r[0]), wide_t'(u_carry_r[0]), 1'b0)
                                 : wide_add(wide_t'(u_sum_r[1]), wide_t'(u_carry_r[1]), 1'b0);

  always_ff @(posedge clk) begin
    if (step[13]) begin
      md_r            <= md_in;
      rd0_r           <= 34'(seed);
      update_shift_r  <= update_shift;
      update_amount_r <= shift_amount(update_shift, 26);
      drop_r          <= 8'sd11 + 8'(length_r) - 8'(width_r);
    end
    if (step[14] || step[16] || step[18] || step[20]) begin
      newton_sum_r   <= g2_sum[0];
      newton_carry_r <= g2_carry[0];
    end
    if (step[15] || step[17] || step[19]) begin
      u_sum_r[0]   <= g2_sum[0];
      u_carry_r[0] <= g2_carry[0];
    end
    if (step[15] || step[16] || step[17] || step[18] || step[19] || step[20]) begin
      u_sum_r[1]   <= g2_sum[1];
      u_carry_r[1] <= g2_carry[1];
    end
    if (step[15] || step[19])
      e_r <= newton_total[66:31];
    if (step[17] || step[21])
      rd_r <= newton_total[65:32];
    if (step[18] || step[20] || step[21])
      update_r[step[18] ? 1 : (step[20] ? 0 : 2)]
        <= 26'(shift_saturate(wide_t'($signed(u_total[G2_W-1:0])), update_amount_r, 26, 26));
    if (step[21])
      drop_b <= drop_r;
    if (step[25]) begin
      prescale_amount_r <= shift_amount(drop_b, 34);
      threshold_r       <= drop_b + 8'sd21;
    end
  end

  // --------------------------------------------------------------------------
  // Group 3: x+, C and K products
  // --------------------------------------------------------------------------

  // Cycle 22: u'' rd with xp 2^33 + 2^32 added (units 0-2), C entries 0 and
  //           3 (units 3, 4)
  // Cycle 23: C entries 4, 1, 5, 2 (units 0-3)
  // Cycles 24-26 and 27-29: one gain entry a unit, term k in the k-th cycle
  // The first batch holds entries of columns 0 and 1 only, whose first terms
  // take C entries 0 and 3 of cycle 22. Every later term comes at least a
  // cycle after the entries of cycle 23 are held in c_r.
  localparam int G3_A = 35;
  localparam int G3_B = 34;
  localparam int G3_W = 68;

  // C entry made by units 0-3 in cycle 23
  localparam logic [15:0] LATE_C = 16'h2514;
  // Gain entry 3i + j of each unit, first and second batch (f: none)
  localparam logic [19:0] FIRST_GAIN  = 20'h41630;
  localparam logic [19:0] SECOND_GAIN = 20'hf8527;

  logic [G3_A-1:0]       g3_a      [5];
  logic [G3_B-1:0]       g3_b      [5];
  logic                 g3_hold   [5];
  logic                 g3_load   [5];
  logic [G3_W-1:0]       g3_addend [5];
  logic [G3_W-1:0]       g3_feed   [5];
  wire [4:0][G3_W-1:0]   g3_sum;
  wire [4:0][G3_W-1:0]   g3_carry;
  logic [4:0][G3_W-1:0]  g3_sum_r;
  logic [4:0][G3_W-1:0]  g3_carry_r;
  logic [5:0][33:0]     c_r;

  always_comb begin
    int entry;
    int i;
    int j;
    int k;
    entry = 0;
    i     = 0;
    j     = 0;
    k     = 0;
    for (int t = 0; t < 5; t++) begin
      g3_a[t]      = '0;
      g3_b[t]      = '0;
      g3_hold[t]   = 1'b0;
      g3_load[t]   = 1'b0;
      g3_addend[t] = '0;
      g3_feed[t]   = '0;
      if (step[22] && t < 3) begin
        g3_a[t]      = G3_A'(rd_r);
        g3_b[t]      = G3_B'($signed(update_r[t]));
        g3_addend[t] = (G3_W'($signed(pass_c.pred[21*t +: 21])) << 33) + (G3_W'(1) << 32);
        g3_load[t]   = 1'b1;
      end
      if ((step[22] && t >= 3) || (step[23] && t < 4)) begin
        g3_a[t]      = G3_A'($signed(adj_scaled_r[step[22] ? 3 * (t - 3) : digit(48'(LATE_C), t)]));
        g3_b[t]      = G3_B'(rd_r);
        g3_addend[t] = G3_W'(1) << 32;
        g3_load[t]   = 1'b1;
      end
      for (int s = 24; s <= 29; s++)
        if (step[s]) begin
          entry = (s < 27) ? digit(48'(FIRST_GAIN), t) : digit(48'(SECOND_GAIN), t);
          i     = entry / 3;
          j     = entry % 3;
          k     = (s - 24) % 3;
          if (entry < 9) begin
            g3_a[t]      = G3_A'($signed(c_r[pair(k, j)]));
            g3_b[t]      = G3_B'($signed(pn_c[pair(i, k)]));
            g3_hold[t]   = k != 0;
            g3_load[t]   = 1'b1;
            g3_addend[t] = (k == 0) ? '0 : g3_sum_r[t];
          end
        end
      g3_feed[t] = g3_hold[t] ? g3_carry_r[t] : '0;
    end
  end

  for (genvar t = 0; t < 5; t++) begin : g_unit_g3
    srt_kalman_gain_tree #(
      .A_WIDTH (G3_A),
      .B_WIDTH (G3_B),
      .WIDTH   (G3_W)
    ) u_product (
      .a            (g3_a[t]),
      .b            (g3_b[t]),
      .negate       (1'b0),
      .addend_sum   (g3_addend[t]),
      .addend_carry (g3_feed[t]),
      .sum_row      (g3_sum[t]),
      .carry_row    (g3_carry[t])
    );

    always_ff @(posedge clk) begin
      if (g3_load[t]) begin
        g3_sum_r[t]   <= g3_sum[t];
        g3_carry_r[t] <= g3_carry[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // x+, C and gain sums
  // --------------------------------------------------------------------------

  // |u'' rd + xp 2^33| < 2^58, so bits 58:0 hold the sum and the
  // saturation looks at six bits only. The gain sums T = sum_k Pn_ik C_kj
  // are below 3 2^61 in magnitude, and 64 bits hold them.
  wide_t            g3_total [5];
  wide_t            x_value [3];
  logic [62:0]      x_r;
  logic [62:0]      x_k;
  logic [62:0]      x_e;
  logic [4:0][63:0] gain_total_r;

  for (genvar t = 0; t < 5; t++) begin : g_total
    assign g3_total[t] = wide_add(wide_t'(g3_sum_r[t]), wide_t'(g3_carry_r[t]), 1'b0);
    if (t < 3) begin : g_x
      assign x_value[t] = shift_saturate(wide_t'($signed(g3_total[t][58:0])), 8'd33, 0, 21);
    end
  end

  always_ff @(posedge clk) begin
    if (step[X_DONE]) begin
      for (int i = 0; i < 3; i++)
        x_r[21*i +: 21] <= 21'(x_value[i]);
      x_tag  <= pass_c.tag;
      c_r[0] <= g3_total[3][66:33];
      c_r[3] <= g3_total[4][66:33];
    end
    if (step[24]) begin
      for (int t = 0; t < 4; t++)
        c_r[digit(48'(LATE_C), t)] <= g3_total[t][66:33];
      x_k <= x_r;
    end
    if (step[32])
      x_e <= x_k;
    if (step[27] || step[30])
      for (int t = 0; t < 5; t++)
        gain_total_r[t] <= g3_total[t][63:0];
  end

  assign x_new   = x_r;
  assign x_valid = step[X_DONE+1];

  // --------------------------------------------------------------------------
  // E6 gain exponent and mantissas
  // --------------------------------------------------------------------------

  // A batch of sums is prescaled, and the OR of their magnitudes collected,
  // in the cycle after its add (28 and 31). The exponent follows in cycle
  // 32 and the rounded mantissas in cycle 33.
  //   ke = min(max(0, length - (drop + 21)), 12)
  //   Km = sat(rnd(T >> (drop + ke)), 22)
  // The prescaled Z = floor(T / 2^(drop - 13)) keeps 13 bits below the
  // mantissa, so the last stage shifts by ke + 12 only.
  logic [63:0]      gain_or;
  logic [63:0]      gain_or_r;
  logic [8:0][47:0] prescaled_r;
  logic [3:0]       exponent_r;
  logic [8:0][21:0] gain_r;

  always_comb begin
    gain_or = step[31] ? gain_or_r : '0;
    for (int t = 0; t < 5; t++)
      if (step[28] || t < 4)
        gain_or = gain_or | magnitude_bits(gain_total_r[t]);
  end

  always_ff @(posedge clk) begin
    if (step[28] || step[31])
      gain_or_r <= gain_or;
    for (int t = 0; t < 5; t++) begin
      if (step[28])
        prescaled_r[digit(48'(FIRST_GAIN), t)] <= prescale(gain_total_r[t], prescale_amount_r);
      if (step[31] && t < 4)
        prescaled_r[digit(48'(SECOND_GAIN), t)] <= prescale(gain_total_r[t], prescale_amount_r);
    end
    if (step[32]) begin
      logic signed [8:0] excess;
      excess = 9'(bit_length(128'(gain_or_r))) - 9'(threshold_r);
      if (excess < 9'sd0)
        exponent_r <= 4'd0;
      else if (excess > 9'sd12)
        exponent_r <= 4'd12;
      else
        exponent_r <= 4'(excess);
    end
    if (step[33])
      for (int f = 0; f < 9; f++)
        gain_r[f] <= mantissa(prescaled_r[f], exponent_r);
  end

  // --------------------------------------------------------------------------
  // Gain result
  // --------------------------------------------------------------------------

  always_comb begin
    for (int f = 0; f < 9; f++)
      k_gain[22*f +: 22] = gain_r[f];
  end

  assign k_exponent = exponent_r;
  assign k_tag      = pass_e.tag;
  assign k_state_l  = pass_e.state_l;
  assign k_w        = pass_e.w;
  assign k_q        = pass_e.q;
  assign k_r        = pass_e.r;
  assign k_x        = x_e;
  assign k_valid    = step[K_DONE+1];

endmodule

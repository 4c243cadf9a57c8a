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
  output logic [125:0] k_state_l,
  output logic [35:0]  k_w,
  output logic [19:0]  k_q,
  output logic [19:0]  k_r,
  output logic [62:0]  k_x
);

  // The schedule below places x in cycle 23 and the last gain row in cycle
  // 30, for KALMAN_LATENCY_X = 24 and KALMAN_LATENCY_K = 32.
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

  // Sum of four rows and two ones through two carry-save levels
  function automatic wide_t sum4(input wide_t a, input wide_t b, input wide_t c, input wide_t d,
                                 input logic [1:0] ones);
    wide_t sum_1;
    wide_t carry_1;
    wide_t sum_2;
    wide_t carry_2;
    sum_1      = a ^ b ^ c;
    carry_1    = ((a & b) | (a & c) | (b & c)) << 1;
    carry_1[0] = ones[0];
    sum_2      = sum_1 ^ carry_1 ^ d;
    carry_2    = ((sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d)) << 1;
    return wide_add(sum_2, carry_2, ones[1]);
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

  // Booth operand slice: bits 14:0 unsigned, or bits 35:15 of the
  // sign-extended value
  function automatic logic [20:0] b_slice(input wide_t value, input logic high);
    return high ? value[35:15] : {6'b0, value[14:0]};
  endfunction

  // round_shift(T 2^18, scale) into 30 bits, as (T 2^19 >> scale + 1) >> 1
  function automatic logic [29:0] normalize(input logic [47:0] value, input logic [5:0] scale);
    wide_t shifted;
    shifted = wide_t'($signed(value)) << 19;
    shifted = wide_t'($signed(shifted) >>> scale);
    shifted = wide_add(shifted, '0, 1'b1);
    return shifted[30:1];
  endfunction

  // round_shift(adj, width - 33) into 35 bits, both shift directions
  function automatic logic [34:0] scale_adjugate(input logic [58:0] value, input logic [5:0] width);
    wide_t shifted;
    shifted = wide_t'($signed(value)) << 34;
    shifted = wide_t'($signed(shifted) >>> width);
    shifted = wide_add(shifted, '0, 1'b1);
    return shifted[35:1];
  endfunction

  // (value >> shift) saturated to BITS, the shift taken in
  // [-SPAN, 95 - SPAN]. A left shift beyond SPAN saturates any nonzero value
  // exactly as SPAN does, so the amount stops there.
  function automatic wide_t shift_saturate(input wide_t value, input logic signed [7:0] shift,
                                           input int span, input int bits);
    wide_t             shifted;
    logic signed [8:0] amount;
    logic              over;
    amount = 9'(shift) + 9'(span);
    if (amount < 0)
      amount = '0;
    shifted = value << span;
    shifted = wide_t'($signed(shifted) >>> amount);
    over    = 1'b0;
    for (int i = 0; i < 95; i++)
      if (i >= bits - 1 && shifted[i] != shifted[95])
        over = 1'b1;
    if (over)
      return shifted[95] ? ~(wide_t'(-1) >> (97 - bits)) : (wide_t'(-1) >> (97 - bits));
    return shifted;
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
  logic [125:0] state_l_r;
  logic [35:0]  w_word_r;
  logic [62:0]  pred_r;
  logic [62:0]  pred_c;
  logic [62:0]  state_x_r;
  logic [62:0]  error_r;
  logic [62:0]  ref_step_r;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      pass_r     <= {in_pred, in_tag, in_state_l, in_w, cfg_q, cfg_r};
      state_x_r  <= in_state_x;
      error_r    <= in_error;
      ref_step_r <= ref_step;
    end
    if (step[8])
      pass_b <= pass_r;
    if (step[16])
      pass_c <= pass_b;
    if (step[24])
      pass_d <= pass_c;
  end

  assign state_l_r = pass_r.state_l;
  assign w_word_r  = pass_r.w;
  assign pred_r    = pass_r.pred;
  assign pred_c    = pass_c.pred;

  // --------------------------------------------------------------------------
  // E1, E2 products and innovation
  // --------------------------------------------------------------------------

  // Products 0-9 of L L^T: 00 10 11 20 21 22 squared, then 10.00 20.00
  // 20.10 21.11. Products 10-15 of w w^T in the order 00 11 22 10 20 21.
  localparam logic [39:0] SQUARE_A = 40'h5443254130;
  localparam logic [39:0] SQUARE_B = 40'h1300254130;
  localparam logic [23:0] NOISE_A  = 24'h221210;
  localparam logic [23:0] NOISE_B  = 24'h100210;

  // First product and product count of each entry of L L^T
  localparam logic [23:0] ENTRY_FIRST = 24'h876310;
  localparam logic [23:0] ENTRY_COUNT = 24'h211321;

  wire [15:0][47:0]   e_sum;
  wire [15:0][47:0]   e_carry;
  logic [15:0][47:0]  e_sum_r;
  logic [15:0][47:0]  e_carry_r;
  logic signed [20:0] l_value [6];
  logic signed [11:0] w_value [3];
  logic [2:0][22:0]   nu_sum;
  logic [2:0][22:0]   nu_carry;
  logic [2:0][22:0]   nu_sum_r;
  logic [2:0][22:0]   nu_carry_r;
  logic [2:0][22:0]   nu_r;

  always_comb begin
    for (int k = 0; k < 6; k++)
      l_value[k] = state_l_r[21*k +: 21];
    for (int k = 0; k < 3; k++)
      w_value[k] = w_word_r[12*k +: 12];
  end

  for (genvar m = 0; m < 10; m++) begin : g_square
    srt_booth_mult #(
      .A_WIDTH (21),
      .B_WIDTH (21),
      .WIDTH   (48)
    ) u_product (
      .a         (l_value[digit(SQUARE_A, m)]),
      .b         (l_value[digit(SQUARE_B, m)]),
      .negate    (1'b0),
      .addend    ('0),
      .sum_row   (e_sum[m]),
      .carry_row (e_carry[m])
    );
  end

  for (genvar m = 0; m < 6; m++) begin : g_noise
    srt_booth_mult #(
      .A_WIDTH (12),
      .B_WIDTH (12),
      .WIDTH   (48)
    ) u_product (
      .a         (w_value[digit(NOISE_A, m)]),
      .b         (w_value[digit(NOISE_B, m)]),
      .negate    (1'b0),
      .addend    ('0),
      .sum_row   (e_sum[10+m]),
      .carry_row (e_carry[10+m])
    );
  end

  // nu = (xs - st) + e - xp, exact in 23 bits, as xs + ~st + e + ~xp + 2
  // in two rows in cycle 1 and added in cycle 2
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [22:0] a;
      logic [22:0] b;
      logic [22:0] c;
      logic [22:0] d;
      logic [22:0] sum_1;
      logic [22:0] carry_1;
      logic [22:0] majority;
      a           = 23'($signed(state_x_r[21*k +: 21]));
      b           = ~23'($signed(ref_step_r[21*k +: 21]));
      c           = 23'($signed(error_r[21*k +: 21]));
      d           = ~23'($signed(pred_r[21*k +: 21]));
      majority    = (a & b) | (a & c) | (b & c);
      sum_1       = a ^ b ^ c;
      carry_1     = {majority[21:0], 1'b1};
      majority    = (sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d);
      nu_sum[k]   = sum_1 ^ carry_1 ^ d;
      nu_carry[k] = {majority[21:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      e_sum_r    <= e_sum;
      e_carry_r  <= e_carry;
      nu_sum_r   <= nu_sum;
      nu_carry_r <= nu_carry;
    end
    if (step[2])
      for (int k = 0; k < 3; k++)
        nu_r[k] <= 23'(wide_add(wide_t'(nu_sum_r[k]), wide_t'(nu_carry_r[k]), 1'b1));
  end

  // --------------------------------------------------------------------------
  // E1, E2 sums
  // --------------------------------------------------------------------------

  // T = L L^T + (w w^T + (q + r) I) 2^18 and P = L L^T + q I 2^18, so that
  // S = T 2^18 and Pm = P 2^18
  logic [9:0][47:0] t_rows [6];
  logic [9:0][47:0] p_rows [6];
  wire [5:0][47:0]  t_sum;
  wire [5:0][47:0]  t_carry;
  wire [5:0][47:0]  p_sum;
  wire [5:0][47:0]  p_carry;
  logic [5:0][47:0] t_sum_r;
  logic [5:0][47:0] t_carry_r;
  logic [5:0][47:0] p_sum_r;
  logic [5:0][47:0] p_carry_r;
  logic [5:0][47:0] t_r;
  logic [5:0][47:0] p_r;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      t_rows[k] = '0;
      p_rows[k] = '0;
      for (int p = 0; p < 3; p++) begin
        if (p < digit(ENTRY_COUNT, k)) begin
          t_rows[k][2*p]   = e_sum_r[digit(ENTRY_FIRST, k)+p];
          t_rows[k][2*p+1] = e_carry_r[digit(ENTRY_FIRST, k)+p];
          p_rows[k][2*p]   = e_sum_r[digit(ENTRY_FIRST, k)+p];
          p_rows[k][2*p+1] = e_carry_r[digit(ENTRY_FIRST, k)+p];
        end
      end
      t_rows[k][6] = e_sum_r[10+k] << 18;
      t_rows[k][7] = e_carry_r[10+k] << 18;
      if (k < 3) begin
        t_rows[k][8] = 48'(pass_r.q) << 18;
        t_rows[k][9] = 48'(pass_r.r) << 18;
        p_rows[k][8] = 48'(pass_r.q) << 18;
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_entry
    srt_kalman_gain_csa #(
      .WIDTH (48),
      .ROWS  (10)
    ) u_t_rows (
      .rows      (t_rows[k]),
      .sum_row   (t_sum[k]),
      .carry_row (t_carry[k])
    );

    srt_kalman_gain_csa #(
      .WIDTH (48),
      .ROWS  (10)
    ) u_p_rows (
      .rows      (p_rows[k]),
      .sum_row   (p_sum[k]),
      .carry_row (p_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      t_sum_r   <= t_sum;
      t_carry_r <= t_carry;
      p_sum_r   <= p_sum;
      p_carry_r <= p_carry;
    end
    if (step[3])
      for (int k = 0; k < 6; k++) begin
        t_r[k] <= 48'(wide_add(wide_t'(t_sum_r[k]), wide_t'(t_carry_r[k]), 1'b0));
        p_r[k] <= 48'(wide_add(wide_t'(p_sum_r[k]), wide_t'(p_carry_r[k]), 1'b0));
      end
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

  always_ff @(posedge clk) begin
    if (step[4]) begin
      logic [7:0] length;
      length  = bit_length(128'(t_r[0] | t_r[1] | t_r[2]));
      scale_r <= (length > 8'd10) ? 6'(length - 8'd10) : 6'd0;
    end
    if (step[5])
      for (int k = 0; k < 6; k++) begin
        sn_r[k] <= normalize(t_r[k], scale_r);
        pn_r[k] <= normalize(p_r[k], scale_r);
      end
    if (step[13])
      pn_b <= pn_r;
    if (step[21])
      pn_c <= pn_b;
  end

  // --------------------------------------------------------------------------
  // Group G1: E4 adjugate, determinant, h and u products
  // --------------------------------------------------------------------------

  // Cycle 6: the 12 adjugate products, two slices each
  // Cycle 9: the determinant (units 18-23) and h (units 0-17)
  // Cycle 13: u (units 0-17)
  // Odd units take the high slice of b, so their rows are placed 15 bits up.
  localparam int G1_A = 59;
  localparam int G1_B = 18;
  localparam int G1_W = 90;

  // Operands of the adjugate products, entry by entry, the second negated
  localparam logic [47:0] ADJ_A = 48'h044325304051;
  localparam logic [47:0] ADJ_B = 48'h531534314252;

  logic [G1_A-1:0]       g1_a      [24];
  logic [G1_B-1:0]       g1_b      [24];
  logic                  g1_negate [24];
  wire [23:0][G1_W-1:0]  g1_sum;
  wire [23:0][G1_W-1:0]  g1_carry;
  logic [23:0][G1_W-1:0] g1_sum_r;
  logic [23:0][G1_W-1:0] g1_carry_r;

  logic [5:0][58:0] adj_r;
  logic [2:0][36:0] h_r;

  always_comb begin
    for (int m = 0; m < 24; m++) begin
      logic high;
      high         = (m % 2) == 1;
      g1_a[m]      = '0;
      g1_b[m]      = '0;
      g1_negate[m] = 1'b0;
      if (step[6]) begin
        g1_a[m]      = G1_A'($signed(sn_r[digit(ADJ_A, m/2)]));
        g1_b[m]      = G1_B'(b_slice(wide_t'($signed(sn_r[digit(ADJ_B, m/2)])), high));
        g1_negate[m] = (m / 2) % 2 == 1;
      end
      if (step[9]) begin
        if (m < 18) begin
          g1_a[m] = adj_r[pair(m / 6, (m % 6) / 2)];
          g1_b[m] = G1_B'(b_slice(wide_t'($signed(nu_r[(m % 6) / 2])), high));
        end else begin
          g1_a[m] = adj_r[pair((m - 18) / 2, 0)];
          g1_b[m] = G1_B'(b_slice(wide_t'($signed(sn_r[pair(0, (m - 18) / 2)])), high));
        end
      end
      if (step[13] && m < 18) begin
        g1_a[m] = G1_A'($signed(h_r[(m % 6) / 2]));
        g1_b[m] = G1_B'(b_slice(wide_t'($signed(pn_r[pair(m / 6, (m % 6) / 2)])), high));
      end
    end
  end

  for (genvar m = 0; m < 24; m++) begin : g_unit_g1
    srt_booth_mult #(
      .A_WIDTH (G1_A),
      .B_WIDTH (G1_B),
      .WIDTH   (G1_W)
    ) u_product (
      .a         (g1_a[m]),
      .b         (g1_b[m]),
      .negate    (g1_negate[m]),
      .addend    ('0),
      .sum_row   (g1_sum[m]),
      .carry_row (g1_carry[m])
    );

    always_ff @(posedge clk) begin
      if (step[6] || step[9] || step[13]) begin
        g1_sum_r[m]   <= g1_sum[m] << (15 * (m % 2));
        g1_carry_r[m] <= g1_carry[m] << (15 * (m % 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // E4 adjugate and scale width
  // --------------------------------------------------------------------------

  logic [7:0][59:0] adj_rows [6];
  wire [5:0][59:0]  adj_sum;
  wire [5:0][59:0]  adj_carry;
  logic [5:0][59:0] adj_sum_r;
  logic [5:0][59:0] adj_carry_r;
  logic [5:0][57:0] magnitude_r;
  logic [57:0]      magnitude_or;
  logic [5:0]       width_r;
  logic [G1_W-1:0]  round_r;

  always_comb begin
    for (int a = 0; a < 6; a++)
      for (int u = 0; u < 4; u++) begin
        adj_rows[a][2*u]   = 60'(g1_sum_r[4*a+u]);
        adj_rows[a][2*u+1] = 60'(g1_carry_r[4*a+u]);
      end
  end

  for (genvar a = 0; a < 6; a++) begin : g_adjugate
    srt_kalman_gain_csa #(
      .WIDTH (60),
      .ROWS  (8)
    ) u_rows (
      .rows      (adj_rows[a]),
      .sum_row   (adj_sum[a]),
      .carry_row (adj_carry[a])
    );
  end

  // width is the length of the largest |adj|, taken from the OR of the
  // magnitudes. The negation is a second prefix sum beside the first, not
  // behind it.
  //
  // The rounding row of h, 2^(width - 13), is the leading 1 of that OR moved
  // down 12 bits, so it is formed beside the length rather than decoded
  // from it.
  always_ff @(posedge clk) begin
    if (step[7]) begin
      adj_sum_r   <= adj_sum;
      adj_carry_r <= adj_carry;
    end
    if (step[8]) begin
      for (int a = 0; a < 6; a++) begin
        logic [59:0] inverted_sum;
        logic [59:0] inverted_carry;
        wide_t       value;
        wide_t       negated;
        inverted_sum   = ~adj_sum_r[a];
        inverted_carry = ~adj_carry_r[a];
        value          = wide_add(wide_t'(adj_sum_r[a]), wide_t'(adj_carry_r[a]), 1'b0);
        negated        = wide_add(wide_t'(inverted_sum ^ inverted_carry),
                                  wide_t'({inverted_sum[58:0] & inverted_carry[58:0], 1'b1}), 1'b1);
        adj_r[a]       <= value[58:0];
        magnitude_r[a] <= value[59] ? negated[57:0] : value[57:0];
      end
    end
    if (step[9])
      width_r <= 6'(bit_length(128'(magnitude_or)));
  end

  always_comb begin
    magnitude_or = '0;
    for (int a = 0; a < 6; a++)
      magnitude_or = magnitude_or | magnitude_r[a];
  end

  // --------------------------------------------------------------------------
  // Determinant, h and u sums
  // --------------------------------------------------------------------------

  // The rounding of h and u enters as one more row
  logic [11:0][G1_W-1:0] det_rows;
  logic [12:0][G1_W-1:0] triple_rows [3];
  logic [G1_W-1:0]       det_sum;
  logic [G1_W-1:0]       det_carry;
  wire [2:0][G1_W-1:0]   triple_sum;
  wire [2:0][G1_W-1:0]   triple_carry;
  logic [G1_W-1:0]       det_sum_r;
  logic [G1_W-1:0]       det_carry_r;
  logic [2:0][G1_W-1:0]  triple_sum_r;
  logic [2:0][G1_W-1:0]  triple_carry_r;
  logic [G1_W-1:0]       det_raw_r;
  logic [2:0][G1_W-1:0]  triple_r;
  logic signed [7:0]     update_shift;
  logic signed [7:0]     update_shift_r;
  logic signed [7:0]     drop_r;
  logic signed [7:0]     drop_b;
  logic signed [7:0]     drop_c;

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      det_rows[2*u]   = g1_sum_r[18+u];
      det_rows[2*u+1] = g1_carry_r[18+u];
    end
    for (int i = 0; i < 3; i++) begin
      for (int u = 0; u < 6; u++) begin
        triple_rows[i][2*u]   = g1_sum_r[6*i+u];
        triple_rows[i][2*u+1] = g1_carry_r[6*i+u];
      end
      triple_rows[i][12] = round_r;
    end
  end

  srt_kalman_gain_csa #(
    .WIDTH (G1_W),
    .ROWS  (12)
  ) u_det_rows (
    .rows      (det_rows),
    .sum_row   (det_sum),
    .carry_row (det_carry)
  );

  for (genvar i = 0; i < 3; i++) begin : g_triple
    srt_kalman_gain_csa #(
      .WIDTH (G1_W),
      .ROWS  (13)
    ) u_rows (
      .rows      (triple_rows[i]),
      .sum_row   (triple_sum[i]),
      .carry_row (triple_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (step[9])
      round_r <= G1_W'(leading_one(64'(magnitude_or)) >> 12);
    if (step[13])
      round_r <= (update_shift >= 8'sd1)
                 ? G1_W'(1) << (((update_shift > 8'sd68) ? 8'sd68 : update_shift) - 8'sd1) : '0;
    if (step[10]) begin
      det_sum_r   <= det_sum;
      det_carry_r <= det_carry;
    end
    if (step[10] || step[14]) begin
      triple_sum_r   <= triple_sum;
      triple_carry_r <= triple_carry;
    end
    if (step[11])
      det_raw_r <= G1_W'(wide_add(wide_t'(det_sum_r), wide_t'(det_carry_r), 1'b0));
    if (step[11] || step[15])
      for (int i = 0; i < 3; i++)
        triple_r[i] <= G1_W'(wide_add(wide_t'(triple_sum_r[i]), wide_t'(triple_carry_r[i]), 1'b0));
  end

  // --------------------------------------------------------------------------
  // E5 determinant length, h and the scaled adjugate
  // --------------------------------------------------------------------------

  // det = max(raw, 1), so n = 1 when raw is zero or negative
  logic [87:0]      det_r;
  logic [6:0]       length_r;
  logic [6:0]       lead_r;
  logic [5:0][34:0] adj_scaled_r;
  logic [5:0][34:0] adj_scaled_b;

  always_ff @(posedge clk) begin
    if (step[10])
      for (int a = 0; a < 6; a++)
        adj_scaled_r[a] <= scale_adjugate(adj_r[a], width_r);
    if (step[18])
      adj_scaled_b <= adj_scaled_r;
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
      for (int i = 0; i < 3; i++) begin
        wide_t shifted;
        shifted = wide_t'($signed(triple_r[i])) << 12;
        shifted = wide_t'($signed(shifted) >>> width_r);
        h_r[i] <= shifted[36:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // E5 reciprocal
  // --------------------------------------------------------------------------

  // md holds the leading 32 bits of det. Two Newton steps follow the seed on
  // one pair of slice units: md rd in cycles 14 and 18, rd e in 16 and 20.
  // The first product is negated with 2^64 + 2^31 - 1 added, so its sum
  // shifted by 31 is e = 2^33 - (md rd >> 31) with no second carry chain.
  // Over the seed table rd stays in [2^31, 2^32) and e below 2^34; rd is
  // kept in 34 bits and e in 36.
  localparam int RN_A = 34;
  localparam int RN_B = 21;
  localparam int RN_W = 68;

  logic [31:0]          md_r;
  logic [32:0]          seed;
  logic [33:0]          rd0_r;
  logic [33:0]          rd_r;
  logic [35:0]          e_r;
  logic [31:0]          md_in;
  logic [RN_A-1:0]      rn_a;
  logic [1:0][RN_W-1:0] rn_addend;
  logic [RN_B-1:0]      rn_b [2];
  logic                 rn_negate;
  wire [1:0][RN_W-1:0]  rn_sum;
  wire [1:0][RN_W-1:0]  rn_carry;
  logic [1:0][RN_W-1:0] rn_sum_r;
  logic [1:0][RN_W-1:0] rn_carry_r;
  wide_t                rn_total;

  always_comb begin
    logic [87:0] normalized;
    normalized = det_r << lead_r;
    md_in      = normalized[87:56];
  end

  srt_kalman_gain_rom u_seed (
    .index (md_in[30:24]),
    .seed  (seed)
  );

  always_comb begin
    rn_a      = '0;
    rn_negate = 1'b0;
    rn_addend = '0;
    for (int s = 0; s < 2; s++)
      rn_b[s] = '0;
    if (step[14] || step[18]) begin
      rn_a      = step[14] ? rd0_r : rd_r;
      rn_negate = 1'b1;
      rn_addend[0] = (RN_W'(1) << 64) + (RN_W'(1) << 31) - RN_W'(1);
      for (int s = 0; s < 2; s++)
        rn_b[s] = RN_B'(b_slice(wide_t'(md_r), s[0]));
    end
    if (step[16] || step[20]) begin
      rn_a = step[16] ? rd0_r : rd_r;
      for (int s = 0; s < 2; s++)
        rn_b[s] = RN_B'(b_slice(wide_t'($signed(e_r)), s[0]));
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_unit_rn
    srt_booth_mult #(
      .A_WIDTH (RN_A),
      .B_WIDTH (RN_B),
      .WIDTH   (RN_W)
    ) u_product (
      .a         (rn_a),
      .b         (rn_b[m]),
      .negate    (rn_negate),
      .addend    (rn_addend[m]),
      .sum_row   (rn_sum[m]),
      .carry_row (rn_carry[m])
    );

    always_ff @(posedge clk) begin
      if (step[14] || step[16] || step[18] || step[20]) begin
        rn_sum_r[m]   <= rn_sum[m] << (15 * m);
        rn_carry_r[m] <= rn_carry[m] << (15 * m);
      end
    end
  end

  // total - 33 of the model, whose rounding row for u is formed with it
  assign update_shift = 8'sd10 + 8'(length_r) - 8'(width_r);

  assign rn_total = sum4(wide_t'(rn_sum_r[0]), wide_t'(rn_carry_r[0]),
                         wide_t'(rn_sum_r[1]), wide_t'(rn_carry_r[1]), 2'b00);

  always_ff @(posedge clk) begin
    if (step[13]) begin
      md_r           <= md_in;
      rd0_r          <= 34'(seed);
      update_shift_r <= update_shift;
      drop_r         <= 8'sd11 + 8'(length_r) - 8'(width_r);
    end
    if (step[15] || step[19])
      e_r <= rn_total[66:31];
    if (step[17] || step[21])
      rd_r <= rn_total[65:32];
    if (step[21])
      drop_b <= drop_r;
    if (step[25])
      drop_c <= drop_b;
  end

  // --------------------------------------------------------------------------
  // E7 update
  // --------------------------------------------------------------------------

  // x+ = sat(xp + round_shift(u'' rd, 33)) with u'' = round_shift(u,
  // total - 33), which equals the two shifts of the model for every total.
  // u'' is saturated to 26 bits, since rd >= 2^31 makes any value beyond
  // that saturate x+ as well.
  logic [2:0][25:0] update_r;

  always_ff @(posedge clk) begin
    if (step[16])
      for (int i = 0; i < 3; i++)
        update_r[i] <= 26'(shift_saturate(wide_t'($signed(triple_r[i])), update_shift_r, 26, 26));
  end

  // --------------------------------------------------------------------------
  // Group G2: x+, C and K products
  // --------------------------------------------------------------------------

  // Cycle 22: u'' rd with xp 2^33 + 2^32 added (units 0-5)
  // Cycle 23: adj' rd with 2^32 added (units 0-11)
  // Cycles 25-27: gain row i = cycle - 25, entry j on units 6j to 6j+5
  localparam int G2_A = 35;
  localparam int G2_B = 19;
  localparam int G2_W = 68;

  logic [G2_A-1:0]       g2_a      [18];
  logic [G2_B-1:0]       g2_b      [18];
  logic [G2_W-1:0]       g2_addend [18];
  wire [17:0][G2_W-1:0]  g2_sum;
  wire [17:0][G2_W-1:0]  g2_carry;
  logic [17:0][G2_W-1:0] g2_sum_r;
  logic [17:0][G2_W-1:0] g2_carry_r;
  logic [5:0][33:0]      c_r;

  always_comb begin
    for (int m = 0; m < 18; m++) begin
      logic high;
      high         = (m % 2) == 1;
      g2_a[m]      = '0;
      g2_b[m]      = '0;
      g2_addend[m] = '0;
      if (step[22] && m < 6) begin
        g2_a[m] = G2_A'($signed(update_r[m/2]));
        g2_b[m] = G2_B'(b_slice(wide_t'(rd_r), high));
        if (!high)
          g2_addend[m] = (G2_W'($signed(pred_c[21*(m/2) +: 21])) << 33) + (G2_W'(1) << 32);
      end
      if (step[23] && m < 12) begin
        g2_a[m] = G2_A'($signed(adj_scaled_b[m/2]));
        g2_b[m] = G2_B'(b_slice(wide_t'(rd_r), high));
        if (!high)
          g2_addend[m] = G2_W'(1) << 32;
      end
      for (int i = 0; i < 3; i++)
        if (step[25+i]) begin
          g2_a[m] = G2_A'($signed(pn_c[pair(i, (m % 6) / 2)]));
          g2_b[m] = G2_B'(b_slice(wide_t'($signed(c_r[pair((m % 6) / 2, m / 6)])), high));
        end
    end
  end

  for (genvar m = 0; m < 18; m++) begin : g_unit_g2
    srt_booth_mult #(
      .A_WIDTH (G2_A),
      .B_WIDTH (G2_B),
      .WIDTH   (G2_W)
    ) u_product (
      .a         (g2_a[m]),
      .b         (g2_b[m]),
      .negate    (1'b0),
      .addend    (g2_addend[m]),
      .sum_row   (g2_sum[m]),
      .carry_row (g2_carry[m])
    );

    always_ff @(posedge clk) begin
      if (step[22] || step[23] || step[25] || step[26] || step[27]) begin
        g2_sum_r[m]   <= g2_sum[m] << (15 * (m % 2));
        g2_carry_r[m] <= g2_carry[m] << (15 * (m % 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // x+ and C
  // --------------------------------------------------------------------------

  wide_t pair_total [6];

  always_comb begin
    for (int p = 0; p < 6; p++)
      pair_total[p] = sum4(wide_t'(g2_sum_r[2*p]), wide_t'(g2_carry_r[2*p]),
                           wide_t'(g2_sum_r[2*p+1]), wide_t'(g2_carry_r[2*p+1]), 2'b00);
  end

  // |u'' rd + xp 2^33| < 2^58, so bits 58:0 hold the sum and the
  // saturation looks at six bits only
  logic [62:0] x_r;

  always_ff @(posedge clk) begin
    if (step[X_DONE]) begin
      for (int i = 0; i < 3; i++) begin
        wide_t total;
        total = wide_t'($signed(pair_total[i][58:0]));
        x_r[21*i +: 21] <= 21'(shift_saturate(total, 8'sd33, 0, 21));
      end
      x_tag <= pass_c.tag;
    end
    if (step[24])
      for (int p = 0; p < 6; p++)
        c_r[p] <= pair_total[p][66:33];
  end

  assign x_new   = x_r;
  assign x_valid = step[X_DONE+1];

  // --------------------------------------------------------------------------
  // E6 gain
  // --------------------------------------------------------------------------

  // Row i of K is summed in cycle 26 + i, added in 27 + i and shifted in
  // 28 + i
  logic [12:0][G2_W-1:0] gain_rows [3];
  wire [2:0][G2_W-1:0]   gain_sum;
  wire [2:0][G2_W-1:0]   gain_carry;
  logic [2:0][G2_W-1:0]  gain_sum_r;
  logic [2:0][G2_W-1:0]  gain_carry_r;
  logic [2:0][G2_W-1:0]  gain_total_r;
  logic [8:0][21:0]      gain_r;
  logic [G2_W-1:0]       gain_round_r;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int u = 0; u < 6; u++) begin
        gain_rows[j][2*u]   = g2_sum_r[6*j+u];
        gain_rows[j][2*u+1] = g2_carry_r[6*j+u];
      end
      gain_rows[j][12] = gain_round_r;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_gain
    srt_kalman_gain_csa #(
      .WIDTH (G2_W),
      .ROWS  (13)
    ) u_rows (
      .rows      (gain_rows[j]),
      .sum_row   (gain_sum[j]),
      .carry_row (gain_carry[j])
    );
  end

  always_ff @(posedge clk) begin
    if (step[25])
      gain_round_r <= (drop_b >= 8'sd1) ? (G2_W'(1) << (drop_b - 8'sd1)) : '0;
    if (step[26] || step[27] || step[28]) begin
      gain_sum_r   <= gain_sum;
      gain_carry_r <= gain_carry;
    end
    if (step[27] || step[28] || step[29])
      for (int j = 0; j < 3; j++)
        gain_total_r[j] <= G2_W'(wide_add(wide_t'(gain_sum_r[j]), wide_t'(gain_carry_r[j]), 1'b0));
    for (int i = 0; i < 3; i++)
      if (step[28+i])
        for (int j = 0; j < 3; j++)
          gain_r[3*i+j] <= 22'(shift_saturate(wide_t'($signed(gain_total_r[j])), drop_c, 22, 22));
  end

  // --------------------------------------------------------------------------
  // Gain result
  // --------------------------------------------------------------------------

  always_comb begin
    for (int f = 0; f < 9; f++)
      k_gain[22*f +: 22] = gain_r[f];
  end

  always_ff @(posedge clk) begin
    if (step[K_DONE]) begin
      k_tag     <= pass_d.tag;
      k_state_l <= pass_d.state_l;
      k_w       <= pass_d.w;
      k_q       <= pass_d.q;
      k_r       <= pass_d.r;
      k_x       <= x_r;
    end
  end

  assign k_valid = step[K_DONE+1];

endmodule

// ============================================================================
// srt_kalman_cov.sv : Joseph-form covariance and its stored factor
// ============================================================================

module srt_kalman_cov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [197:0] in_gain,
  input  logic [3:0]   in_exponent,
  input  logic [125:0] in_state_l,
  input  logic [35:0]  in_w,
  input  logic [19:0]  in_q,
  input  logic [19:0]  in_r,
  input  logic [62:0]  in_x,
  output logic         p_valid,
  output logic [7:0]   p_tag,
  output logic [62:0]  p_x,
  output logic [125:0] p_new
);

  localparam int LATENCY = srt_pkg::KALMAN_LATENCY_COV;

  // Pivot cycles and the cycle of the factor registers, counted on the phase
  localparam int PIVOT_0 = 16;
  localparam int PIVOT_1 = 33;
  localparam int PIVOT_2 = 50;
  localparam int DONE    = 63;

  if (LATENCY != DONE + 8) begin : g_latency
    $error("srt_kalman_cov: the schedule needs KALMAN_LATENCY_COV = DONE + 8");
  end

  localparam logic [69:0] FLOOR_16 = 70'd1 << 28;

  typedef logic [39:0] row_t;

  // Row and column of each entry in the order 00 11 22 10 20 21
  function automatic int row_of(input int k);
    return (k < 3) ? k : (k == 3) ? 1 : 2;
  endfunction

  function automatic int column_of(input int k);
    return (k < 3) ? k : (k == 5) ? 1 : 0;
  endfunction

  function automatic int entry(input int i, input int j);
    for (int k = 0; k < 6; k++)
      if (row_of(k) == i && column_of(k) == j)
        return k;
    return 0;
  endfunction

  // Entries of the first and second pass of P+ lane l: 00 10 20, then 11 22 21
  function automatic int first_entry(input int l);
    return (l == 0) ? 0 : (l == 1) ? 3 : 4;
  endfunction

  function automatic int second_entry(input int l);
    return (l == 0) ? 1 : (l == 1) ? 2 : 5;
  endfunction

  // sat(value, width), with the overflow found from the bits above the sign
  // rather than by a compare, so no carry chain follows a sum
  function automatic logic signed [39:0] saturate(input logic signed [79:0] value,
                                                  input int width);
    logic signed [79:0] top;
    top = value >>> (width - 1);
    if (top == '0 || top == '1)
      return 40'(value);
    return value[79] ? -(40'sd1 <<< (width - 1)) : (40'sd1 <<< (width - 1)) - 40'sd1;
  endfunction

  // sat(round_shift(f, 9), 21) of a Q28 entry
  function automatic logic [20:0] stored(input logic [39:0] value);
    row_t rounded;
    rounded = srt_pkg::fast_add(value, row_t'(256), 1'b0);
    return 21'(saturate(80'($signed(rounded) >>> 9), 21));
  endfunction

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  // step[c] marks cycle c after in_valid. Bins are at least 8 cycles apart,
  // so each lane of E8 serves one bin within 8 cycles, and every register
  // read more than 8 cycles after it is written goes through a copy.
  localparam int STEPS = LATENCY;

  logic [STEPS:1] step_q;
  logic [STEPS:0] step;

  assign step = {step_q, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step[STEPS-1:0];
  end

  // E9 runs on a free-running 8-cycle phase. A bin starts its phase in the
  // first cycle of phase 0 at or after in_valid, 0 to 7 cycles late, so bins
  // start a multiple of 8 cycles apart and a MAC can serve several pivots at
  // cycles of different residue. phase_step[c] marks cycle c after that
  // start. The vector runs past DONE only to fill the step port of the last
  // pivot, which leaves those bits unused.
  localparam int PHASE_STEPS = PIVOT_2 + 17;
  localparam int FRAMES      = PHASE_STEPS / 8 + 1;

  // As starts fall on phase 0 only, phase_step is decoded from the phase and
  // one flag per 8-cycle frame instead of a shift register per cycle.
  // started[j] marks a start j frames before the present one. It shifts at
  // the end of phase 0, so in phase 0 it still counts from the frame before.
  logic [2:0]             phase;
  logic                   start;
  logic [FRAMES-1:0]      started;
  logic [PHASE_STEPS:0]   phase_step;

  assign start = phase == 3'd0 && step[7:0] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= '0;
      started <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd0)
        started <= {started[FRAMES-2:0], start};
    end
  end

  always_comb begin
    phase_step[0] = start;
    for (int c = 1; c <= PHASE_STEPS; c++)
      if (c % 8 == 0)
        phase_step[c] = phase == 3'd0 && started[c/8-1];
      else
        phase_step[c] = phase == 3'(c % 8) && started[c/8];
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic signed [21:0] gain_r     [3][3];
  logic signed [20:0] lower_r    [3][3];
  logic [45:0]        offset_r   [3][3];
  logic [3:0]         exponent_r;
  logic signed [11:0] w_r        [3];
  logic        [19:0] q_r;
  logic        [20:0] noise_r;
  logic signed [35:0] cross_r    [3];
  row_t               noise_sum;
  logic [3:0]         exponent_c;
  logic        [19:0] q_c;
  logic        [20:0] noise_c;
  logic signed [35:0] cross_c    [3];

  // K = Km 2^ke. cross = 2^20 [i = j] - (Km_ij + Km_ji) 2^ke, formed as
  // (2^(20 - ke) [i = j] - Km_ij - Km_ji) 2^ke, so that
  // q G G^T + r K K^T = (q + r) Km Km^T 2^(2 ke) + 2^20 q cross.
  function automatic logic signed [35:0] cross_term(input logic signed [21:0] k_ij,
                                                    input logic signed [21:0] k_ji,
                                                    input logic              diagonal,
                                                    input logic [3:0]        exponent);
    row_t first;
    row_t second;
    row_t third;
    row_t sum_1;
    row_t carry_1;
    first   = ~row_t'(k_ij);
    second  = ~row_t'(k_ji);
    third   = diagonal ? (row_t'(1) << (5'd20 - 5'(exponent))) + row_t'(2) : row_t'(2);
    sum_1   = first ^ second ^ third;
    carry_1 = ((first & second) | (first & third) | (second & third)) << 1;
    return 36'($signed(24'(srt_pkg::fast_add(sum_1, carry_1, 1'b0)))) <<< exponent;
  endfunction

  function automatic logic signed [21:0] gain_in(input int i, input int j);
    return $signed(in_gain[22*(3*i+j) +: 22]);
  endfunction

  assign noise_sum = srt_pkg::fast_add(row_t'(in_q), row_t'(in_r), 1'b0);

  // Offset of A = sat((2^20 L - (Km L) 2^ke + 2^10) >> 11, 31) taken
  // before the exponent: 2^(20 - ke) L + 2^(10 - ke), whose MAC sum is
  // moved up ke bits when A is limited. For ke of 11 and 12 the rounding
  // row falls below the shift and is left out, as the sum is then a
  // multiple of 2^11.
  function automatic logic [45:0] a_offset(input logic signed [20:0] lower, input logic [3:0] exponent);
    logic [45:0] rounding;
    rounding = (exponent <= 4'd10) ? 46'd1 << (4'd10 - exponent) : '0;
    return (46'(lower) << (5'd20 - 5'(exponent))) | rounding;
  endfunction

  // cross of the first entries is formed from the inputs, that of the
  // second entries from gain_r in cycle 8, its last cycle, instead of a copy
  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int i = 0; i < 3; i++) begin
        w_r[i] <= $signed(in_w[12*i +: 12]);
        for (int j = 0; j < 3; j++) begin
          gain_r[i][j]   <= gain_in(i, j);
          lower_r[i][j]  <= (i >= j) ? $signed(in_state_l[21*entry(i, j) +: 21]) : 21'sd0;
          offset_r[i][j] <= a_offset((i >= j) ? $signed(in_state_l[21*entry(i, j) +: 21]) : 21'sd0,
                                     in_exponent);
        end
      end
      exponent_r <= in_exponent;
      q_r        <= in_q;
      noise_r    <= noise_sum[20:0];
      for (int l = 0; l < 3; l++)
        cross_r[l] <= cross_term(gain_in(row_of(first_entry(l)), column_of(first_entry(l))),
                                 gain_in(column_of(first_entry(l)), row_of(first_entry(l))),
                                 row_of(first_entry(l)) == column_of(first_entry(l)),
                                 in_exponent);
    end
    if (step[8]) begin
      exponent_c <= exponent_r;
      q_c        <= q_r;
      noise_c    <= noise_r;
      for (int l = 0; l < 3; l++)
        cross_c[l] <= cross_term(gain_r[row_of(second_entry(l))][column_of(second_entry(l))],
                                 gain_r[column_of(second_entry(l))][row_of(second_entry(l))],
                                 row_of(second_entry(l)) == column_of(second_entry(l)),
                                 exponent_r);
    end
  end

  // --------------------------------------------------------------------------
  // E8 products of the inputs
  // --------------------------------------------------------------------------

  // Six lanes take the 45 products of the inputs in cycles 1-8, every one
  // on the mantissa Km.
  //   Lanes 0-2: (Km Km^T) of the first entry of P+ lane m in cycles 1-3,
  //   A_m1 in cycles 4-5, (Km Km^T) of the second entry in cycles 6-8
  //   Lanes 3-5: (Km w)_i in cycles 1-3, A_i0 in cycles 4-6, A_i2 in
  //   cycle 8
  // A enters as offset_r and negated products, and its sum is moved up ke
  // bits before the shift by 11.
  localparam int INPUT_WIDTH = 46;
  localparam int P_WIDTH     = 70;

  logic                       input_load       [6];
  logic                       input_negate     [6];
  logic [INPUT_WIDTH-1:0]     input_offset     [6];
  logic signed [21:0]         input_a          [6];
  logic signed [21:0]         input_b          [6];
  logic [INPUT_WIDTH-1:0]     input_total_q    [6];

  logic signed [30:0]         a_r              [3][3];
  logic signed [32:0]         b_r              [3];

  function automatic logic signed [30:0] limit_a(input logic [INPUT_WIDTH-1:0] total,
                                                 input logic [3:0]             exponent);
    return 31'(saturate((80'($signed(total)) <<< exponent) >>> 11, 31));
  endfunction

  for (genvar u = 0; u < 6; u++) begin : g_input
    srt_kalman_cov_mac #(
      .A_WIDTH (22),
      .B_WIDTH (22),
      .WIDTH   (INPUT_WIDTH)
    ) u_mac (
      .clk           (clk),
      .load          (input_load[u]),
      .negate        (input_negate[u]),
      .offset        (input_offset[u]),
      .second_offset ('0),
      .a             (input_a[u]),
      .b             (input_b[u]),
      .sum_row       (),
      .carry_row     (),
      .total         (),
      .total_q       (input_total_q[u])
    );
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      int first;
      int second;
      first                 = first_entry(m);
      second                = second_entry(m);
      input_load[m]         = step[1] || step[4] || step[6];
      input_negate[m]       = step[4] || step[5];
      input_offset[m]       = {INPUT_WIDTH{step[4]}} & offset_r[m][1];
      input_a[m]            = ({22{step[4]}} & gain_r[m][1]) | ({22{step[5]}} & gain_r[m][2]);
      input_b[m]            = ({22{step[4]}} & 22'(lower_r[1][1])) | ({22{step[5]}} & 22'(lower_r[2][1]));
      for (int k = 0; k < 3; k++) begin
        input_a[m] = input_a[m] | ({22{step[1+k]}} & gain_r[row_of(first)][k])
                     | ({22{step[6+k]}} & gain_r[row_of(second)][k]);
        input_b[m] = input_b[m] | ({22{step[1+k]}} & gain_r[column_of(first)][k])
                     | ({22{step[6+k]}} & gain_r[column_of(second)][k]);
      end
    end

    for (int i = 0; i < 3; i++) begin
      input_load[3+i]       = step[1] || step[4] || step[8];
      input_negate[3+i]     = step[4] || step[5] || step[6] || step[8];
      input_offset[3+i]     = ({INPUT_WIDTH{step[4]}} & offset_r[i][0])
                              | ({INPUT_WIDTH{step[8]}} & offset_r[i][2]);
      input_a[3+i]          = {22{step[8]}} & gain_r[i][2];
      input_b[3+i]          = {22{step[8]}} & 22'(lower_r[2][2]);
      for (int k = 0; k < 3; k++) begin
        input_a[3+i] = input_a[3+i] | ({22{step[1+k] || step[4+k]}} & gain_r[i][k]);
        input_b[3+i] = input_b[3+i] | ({22{step[1+k]}} & 22'(w_r[k]))
                       | ({22{step[4+k]}} & 22'(lower_r[k][0]));
      end
    end
  end

  // A, b = sat((Km w) 2^ke, 33) and Km Km^T 2^(2 ke) are shifted and
  // limited from the registered sums, a cycle after the sums, as the sum
  // and the shift do not fit one cycle. |Km Km^T| < 2^44, so 70 bits hold
  // it at any exponent.
  // One shifter a lane serves both reads, its exponent copied in cycle 8.
  logic [3:0]         late_exponent;
  logic [P_WIDTH-1:0] square_r [3];
  logic signed [30:0] limited  [3];

  assign late_exponent = step[10] ? exponent_c : exponent_r;

  always_comb begin
    for (int i = 0; i < 3; i++)
      limited[i] = limit_a(input_total_q[3+i], late_exponent);
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (step[5] || step[10])
        square_r[m] <= P_WIDTH'($signed(input_total_q[m])) << {late_exponent, 1'b0};
      if (step[7])
        a_r[m][1] <= limit_a(input_total_q[m], exponent_r);
    end
    for (int i = 0; i < 3; i++) begin
      if (step[5])
        b_r[i] <= 33'(saturate(80'($signed(input_total_q[3+i][34:0])) <<< exponent_r, 33));
      if (step[8])
        a_r[i][0] <= limited[i];
      if (step[10])
        a_r[i][2] <= limited[i];
    end
  end

  // --------------------------------------------------------------------------
  // P+ lanes
  // --------------------------------------------------------------------------

  // Each noise lane forms (q + r) Km Km^T 2^(2 ke) + 2^20 q cross + b b^T
  // + 8 of one entry, with 16 floor on the diagonal, in cycles 5-8 and 9-12,
  // a product on every residue. The first entry takes q cross,
  // (q + r) square_r and its two b passes in that order, the second its
  // high b pass, q cross, (q + r) square_r and its low b pass. b_j enters
  // as bits 32-17 against 2^17 b_i and bits 16-0, so that b stays within
  // 22 bits. The a operand spans the whole sum, as square_r does. The two
  // rows of the noise lane are the offset of the outer lane, which adds
  // 16 A A^T in cycles 9-11 and 13-15. P+ + floor = total >> 4, read in
  // cycles 12 and 16.
  logic                       noise_load       [3];
  logic [P_WIDTH-1:0]         noise_offset     [3];
  logic signed [P_WIDTH-1:0]  noise_a          [3];
  logic signed [21:0]         noise_b          [3];
  logic [P_WIDTH-1:0]         noise_sum_row    [3];
  logic [P_WIDTH-1:0]         noise_carry_row  [3];

  logic                       outer_load       [3];
  logic signed [34:0]         outer_a          [3];
  logic signed [30:0]         outer_b          [3];
  logic [P_WIDTH-1:0]         outer_total      [3];

  logic [65:0]                p_r              [6];

  for (genvar l = 0; l < 3; l++) begin : g_lane
    srt_kalman_cov_mac #(
      .A_WIDTH (P_WIDTH),
      .B_WIDTH (22),
      .WIDTH   (P_WIDTH)
    ) u_noise (
      .clk           (clk),
      .load          (noise_load[l]),
      .negate        (1'b0),
      .offset        (noise_offset[l]),
      .second_offset ('0),
      .a             (noise_a[l]),
      .b             (noise_b[l]),
      .sum_row       (noise_sum_row[l]),
      .carry_row     (noise_carry_row[l]),
      .total         (),
      .total_q       ()
    );

    srt_kalman_cov_mac #(
      .A_WIDTH (35),
      .B_WIDTH (31),
      .WIDTH   (P_WIDTH)
    ) u_outer (
      .clk           (clk),
      .load          (outer_load[l]),
      .negate        (1'b0),
      .offset        (noise_sum_row[l]),
      .second_offset (noise_carry_row[l]),
      .a             (outer_a[l]),
      .b             (outer_b[l]),
      .sum_row       (),
      .carry_row     (),
      .total         (outer_total[l]),
      .total_q       ()
    );
  end

  function automatic logic [P_WIDTH-1:0] noise_constant(input int p);
    return P_WIDTH'(8) | ((p < 3) ? FLOOR_16 : '0);
  endfunction

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      int first;
      int second;
      first                 = first_entry(l);
      second                = second_entry(l);
      noise_load[l]         = step[5] || step[9];
      noise_offset[l]       = ({P_WIDTH{step[5]}} & noise_constant(first))
                              | ({P_WIDTH{step[9]}} & noise_constant(second));
      noise_a[l]            = ({P_WIDTH{step[5]}} & (P_WIDTH'(cross_r[l]) <<< 20))
                              | ({P_WIDTH{step[6]}} & square_r[l])
                              | ({P_WIDTH{step[7]}} & (P_WIDTH'(b_r[row_of(first)]) <<< 17))
                              | ({P_WIDTH{step[8]}} & P_WIDTH'(b_r[row_of(first)]))
                              | ({P_WIDTH{step[9]}} & (P_WIDTH'(b_r[row_of(second)]) <<< 17))
                              | ({P_WIDTH{step[10]}} & (P_WIDTH'(cross_c[l]) <<< 20))
                              | ({P_WIDTH{step[11]}} & square_r[l])
                              | ({P_WIDTH{step[12]}} & P_WIDTH'(b_r[row_of(second)]));
      noise_b[l]            = ({22{step[5]}} & 22'(q_r)) | ({22{step[6]}} & 22'(noise_r))
                              | ({22{step[7]}} & 22'(b_r[column_of(first)] >>> 17))
                              | ({22{step[8]}} & 22'(b_r[column_of(first)][16:0]))
                              | ({22{step[9]}} & 22'(b_r[column_of(second)] >>> 17))
                              | ({22{step[10]}} & 22'(q_c))
                              | ({22{step[11]}} & 22'(noise_c))
                              | ({22{step[12]}} & 22'(b_r[column_of(second)][16:0]));

      outer_load[l]         = step[9] || step[13];
      outer_a[l]            = ({35{step[9]}} & (35'(a_r[row_of(first)][0]) <<< 4))
                              | ({35{step[10]}} & (35'(a_r[row_of(first)][1]) <<< 4))
                              | ({35{step[11]}} & (35'(a_r[row_of(first)][2]) <<< 4))
                              | ({35{step[13]}} & (35'(a_r[row_of(second)][1]) <<< 4))
                              | ({35{step[14]}} & (35'(a_r[row_of(second)][2]) <<< 4))
                              | ({35{step[15]}} & (35'(a_r[row_of(second)][0]) <<< 4));
      outer_b[l]            = ({31{step[9]}} & a_r[column_of(first)][0])
                              | ({31{step[10]}} & a_r[column_of(first)][1])
                              | ({31{step[11]}} & a_r[column_of(first)][2])
                              | ({31{step[13]}} & a_r[column_of(second)][1])
                              | ({31{step[14]}} & a_r[column_of(second)][2])
                              | ({31{step[15]}} & a_r[column_of(second)][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (step[12])
        p_r[first_entry(l)] <= outer_total[l][69:4];
      if (step[16])
        p_r[second_entry(l)] <= outer_total[l][69:4];
    end
  end

  // --------------------------------------------------------------------------
  // P+ on the phase
  // --------------------------------------------------------------------------

  // Entries 00, 10 and 20 are copied in phase cycle 13, entries 11, 21 and
  // 22 in cycles 17 and 25, each within the life of its source.
  logic [65:0] p_00_a;
  logic [65:0] p_10_a;
  logic [65:0] p_20_a;
  logic [65:0] p_11_a;
  logic [65:0] p_21_a;
  logic [65:0] p_22_a;
  logic [65:0] p_11_b;
  logic [65:0] p_21_b;
  logic [65:0] p_22_b;
  logic [71:0] e22_b;

  logic [2:0][39:0] quotient_0;
  logic [2:0][39:0] quotient_1;
  logic [2:0][39:0] quotient_2;
  logic [2:0][71:0] square_0;
  logic [2:0][71:0] square_1;

  always_ff @(posedge clk) begin
    if (phase_step[13]) begin
      p_00_a <= p_r[0];
      p_10_a <= p_r[3];
      p_20_a <= p_r[4];
    end
    if (phase_step[17]) begin
      p_11_a <= p_r[1];
      p_21_a <= p_r[5];
      p_22_a <= p_r[2];
    end
    if (phase_step[25]) begin
      p_11_b <= p_11_a;
      p_21_b <= p_21_a;
      p_22_b <= p_22_a;
    end
    if (phase_step[40])
      e22_b <= square_0[2];
  end

  // --------------------------------------------------------------------------
  // E9 MACs
  // --------------------------------------------------------------------------

  // Newton products of pivot 0 fall on odd residues and those of pivot 1 on
  // even ones, so the two share a MAC and pivot 2 has its own. The divide
  // products of pivot 0 fill seven residues of one MAC, and those of pivots
  // 1 and 2 (2, 4, 6, 7 and 3, 5) share another.
  localparam int NEWTON = 64;
  localparam int DIVIDE = 72;

  logic              newton_load   [3];
  logic              newton_negate [3];
  logic [NEWTON-1:0] newton_offset [3];
  logic [32:0]       newton_a      [3];
  logic [30:0]       newton_b      [3];
  logic [NEWTON-1:0] newton_total  [2];
  logic              divide_load   [3];
  logic              divide_negate [3];
  logic [DIVIDE-1:0] divide_offset [3];
  logic [40:0]       divide_a      [3];
  logic [34:0]       divide_b      [3];
  logic [DIVIDE-1:0] divide_total  [2];
  logic [DIVIDE-1:0] divide_total_q [2];

  srt_kalman_cov_mac #(
    .A_WIDTH (33),
    .B_WIDTH (31),
    .WIDTH   (NEWTON)
  ) u_newton_0 (
    .clk           (clk),
    .load          (newton_load[0] || newton_load[1]),
    .negate        (newton_negate[0] || newton_negate[1]),
    .offset        (newton_offset[0] | newton_offset[1]),
    .second_offset ('0),
    .a             (newton_a[0] | newton_a[1]),
    .b             (newton_b[0] | newton_b[1]),
    .sum_row       (),
    .carry_row     (),
    .total         (newton_total[0]),
    .total_q       ()
  );

  srt_kalman_cov_mac #(
    .A_WIDTH (33),
    .B_WIDTH (31),
    .WIDTH   (NEWTON)
  ) u_newton_1 (
    .clk           (clk),
    .load          (newton_load[2]),
    .negate        (newton_negate[2]),
    .offset        (newton_offset[2]),
    .second_offset ('0),
    .a             (newton_a[2]),
    .b             (newton_b[2]),
    .sum_row       (),
    .carry_row     (),
    .total         (newton_total[1]),
    .total_q       ()
  );

  srt_kalman_cov_mac #(
    .A_WIDTH (41),
    .B_WIDTH (35),
    .WIDTH   (DIVIDE)
  ) u_divide_0 (
    .clk           (clk),
    .load          (divide_load[0]),
    .negate        (divide_negate[0]),
    .offset        (divide_offset[0]),
    .second_offset ('0),
    .a             (divide_a[0]),
    .b             (divide_b[0]),
    .sum_row       (),
    .carry_row     (),
    .total         (divide_total[0]),
    .total_q       (divide_total_q[0])
  );

  srt_kalman_cov_mac #(
    .A_WIDTH (41),
    .B_WIDTH (35),
    .WIDTH   (DIVIDE)
  ) u_divide_1 (
    .clk           (clk),
    .load          (divide_load[1] || divide_load[2]),
    .negate        (divide_negate[1] || divide_negate[2]),
    .offset        (divide_offset[1] | divide_offset[2]),
    .second_offset ('0),
    .a             (divide_a[1] | divide_a[2]),
    .b             (divide_b[1] | divide_b[2]),
    .sum_row       (),
    .carry_row     (),
    .total         (divide_total[1]),
    .total_q       (divide_total_q[1])
  );

  // The normalizer takes the three pivots in cycles 15, 32 and 49, a cycle
  // before step 0 of each, on residues 7, 0 and 1, so one serves them all.
  logic [29:0] md;
  logic [5:0]  half_length;
  logic        positive;
  logic [28:0] seed;
  logic [29:0] seed_square;

  srt_kalman_cov_norm u_norm (
    .clk         (clk),
    .pivot       (({72{phase_step[PIVOT_0-1]}} & 72'($signed(p_00_a)))
                  | ({72{phase_step[PIVOT_1-1]}} & square_0[0])
                  | ({72{phase_step[PIVOT_2-1]}} & square_1[0])),
    .md          (md),
    .half_length (half_length),
    .positive    (positive),
    .seed        (seed),
    .seed_square (seed_square)
  );

  // --------------------------------------------------------------------------
  // E9 column 0
  // --------------------------------------------------------------------------

  // Factor entries 10 and 20 in cycles 27-28, entry 00 in cycle 29, then
  // d1 + floor = P11 + floor - f10^2, v21 = P21 - f20 f10 and e22 = P22 +
  // floor - f20^2 in cycles 30-32 (Q56), each the cycle of its product
  srt_kalman_cov_root #(
    .DIVIDES  (3),
    .SQUARES  (3),
    .DIAGONAL (13)
  ) u_root_0 (
    .clk            (clk),
    .step           (phase_step[PIVOT_0 +: 18]),
    .pivot          (72'($signed(p_00_a))),
    .numerator      ({72'($signed(p_20_a)), 72'($signed(p_10_a))}),
    .square_offset  ({72'($signed(p_22_b)), 72'($signed(p_21_b)), 72'($signed(p_11_b))}),
    .quotient       (quotient_0),
    .square         (square_0),
    .md_in          (md),
    .half_length_in (half_length),
    .positive_in    (positive),
    .seed           (seed),
    .seed_square    (seed_square),
    .newton_load    (newton_load[0]),
    .newton_negate  (newton_negate[0]),
    .newton_offset  (newton_offset[0]),
    .newton_a       (newton_a[0]),
    .newton_b       (newton_b[0]),
    .newton_total   (newton_total[0]),
    .divide_load    (divide_load[0]),
    .divide_negate  (divide_negate[0]),
    .divide_offset  (divide_offset[0]),
    .divide_a       (divide_a[0]),
    .divide_b       (divide_b[0]),
    .divide_total   (divide_total[0]),
    .divide_total_q (divide_total_q[0])
  );

  // --------------------------------------------------------------------------
  // E9 column 1
  // --------------------------------------------------------------------------

  // Entry 21 in cycle 44, entry 11 in cycle 46, d2 + floor = e22 - f21^2 in
  // cycle 47
  srt_kalman_cov_root #(
    .DIVIDES  (2),
    .SQUARES  (1),
    .DIAGONAL (13)
  ) u_root_1 (
    .clk            (clk),
    .step           (phase_step[PIVOT_1 +: 18]),
    .pivot          (square_0[0]),
    .numerator      ({72'd0, square_0[1]}),
    .square_offset  ({144'd0, e22_b}),
    .quotient       (quotient_1),
    .square         (square_1),
    .md_in          (md),
    .half_length_in (half_length),
    .positive_in    (positive),
    .seed           (seed),
    .seed_square    (seed_square),
    .newton_load    (newton_load[1]),
    .newton_negate  (newton_negate[1]),
    .newton_offset  (newton_offset[1]),
    .newton_a       (newton_a[1]),
    .newton_b       (newton_b[1]),
    .newton_total   (newton_total[0]),
    .divide_load    (divide_load[1]),
    .divide_negate  (divide_negate[1]),
    .divide_offset  (divide_offset[1]),
    .divide_a       (divide_a[1]),
    .divide_b       (divide_b[1]),
    .divide_total   (divide_total[1]),
    .divide_total_q (divide_total_q[1])
  );

  // --------------------------------------------------------------------------
  // E9 column 2
  // --------------------------------------------------------------------------

  srt_kalman_cov_root #(
    .DIVIDES  (1),
    .SQUARES  (0),
    .DIAGONAL (11)
  ) u_root_2 (
    .clk            (clk),
    .step           (phase_step[PIVOT_2 +: 18]),
    .pivot          (square_1[0]),
    .numerator      ('0),
    .square_offset  ('0),
    .quotient       (quotient_2),
    .square         (),
    .md_in          (md),
    .half_length_in (half_length),
    .positive_in    (positive),
    .seed           (seed),
    .seed_square    (seed_square),
    .newton_load    (newton_load[2]),
    .newton_negate  (newton_negate[2]),
    .newton_offset  (newton_offset[2]),
    .newton_a       (newton_a[2]),
    .newton_b       (newton_b[2]),
    .newton_total   (newton_total[1]),
    .divide_load    (divide_load[2]),
    .divide_negate  (divide_negate[2]),
    .divide_offset  (divide_offset[2]),
    .divide_a       (divide_a[2]),
    .divide_b       (divide_b[2]),
    .divide_total   (divide_total[1]),
    .divide_total_q (divide_total_q[1])
  );

  // --------------------------------------------------------------------------
  // Stored factor
  // --------------------------------------------------------------------------

  logic [20:0] l00;
  logic [20:0] l11;
  logic [20:0] l10;
  logic [20:0] l20;
  logic [20:0] l21;

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (4)) u_l10 (
    .clk  (clk),
    .load ({phase_step[55], phase_step[47], phase_step[39], phase_step[31]}),
    .d    (stored(quotient_0[0])),
    .q    (l10)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (4)) u_l20 (
    .clk  (clk),
    .load ({phase_step[55], phase_step[47], phase_step[39], phase_step[31]}),
    .d    (stored(quotient_0[1])),
    .q    (l20)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (3)) u_l00 (
    .clk  (clk),
    .load ({phase_step[55], phase_step[47], phase_step[39]}),
    .d    (quotient_0[2][20:0]),
    .q    (l00)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (2)) u_l21 (
    .clk  (clk),
    .load ({phase_step[55], phase_step[47]}),
    .d    (stored(quotient_1[0])),
    .q    (l21)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (1)) u_l11 (
    .clk  (clk),
    .load (phase_step[55]),
    .d    (quotient_1[1][20:0]),
    .q    (l11)
  );

  // Tag and state pass on the window steps of in_valid
  srt_kalman_cov_delay #(.WIDTH (71), .STAGES (9)) u_pass (
    .clk  (clk),
    .load ({step[64], step[56], step[48], step[40], step[32], step[24], step[16], step[8], step[0]}),
    .d    ({in_tag, in_x}),
    .q    ({p_tag, p_x})
  );

  // Entry 22 is the last pivot's own register, written in the same cycle.
  // Both hold until the next bin's phase cycle DONE, which is at or after
  // the output cycle.
  logic [104:0] factor_r;

  always_ff @(posedge clk) begin
    if (phase_step[DONE])
      factor_r <= {l21, l20, l10, l11, l00};
  end

  assign p_new = {factor_r[104:42], quotient_2[0][20:0], factor_r[41:0]};

  assign p_valid = step[LATENCY];

endmodule

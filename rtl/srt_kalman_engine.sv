// ============================================================================
// srt_kalman_engine.sv : Kalman predict-update of one bin
// ============================================================================

module srt_kalman_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [62:0]  in_state_x,
  input  logic [125:0] in_state_p,
  input  logic [62:0]  in_error,
  input  logic [125:0] in_noise,
  input  logic [62:0]  in_pred,
  input  logic [62:0]  ref_step,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  output logic         x_valid,
  output logic [7:0]   x_tag,
  output logic [62:0]  x_new,
  output logic         p_valid,
  output logic [7:0]   p_tag,
  output logic [62:0]  p_x,
  output logic [125:0] p_new
);

  localparam int LATENCY_X = 19;
  localparam int LATENCY_P = 28;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Entry of the symmetric pair (i, j) in the order 00 11 22 01 02 12
  function automatic int pair(input int i, input int j);
    if (i == j)
      return i;
    if (i + j == 1)
      return 3;
    if (i + j == 2)
      return 4;
    return 5;
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] value,
                                                  input int width);
    logic signed [63:0] high;
    logic signed [63:0] low;
    high = (64'sd1 <<< (width - 1)) - 64'sd1;
    low  = -(64'sd1 <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [63:0] value);
    return 16'(saturate(value, 16));
  endfunction

  // sat16(value >>> shift), with the overflow found from the bits that the
  // shift drops beside the shifter rather than by a compare behind it
  function automatic logic signed [15:0] shift_sat16(input logic signed [39:0] value,
                                                     input logic [5:0] shift);
    logic signed [39:0] shifted;
    logic               over;
    shifted = value >>> shift;
    over    = 1'b0;
    for (int i = 15; i < 39; i++)
      if (i - 15 >= 32'(shift) && value[i] != value[39])
        over = 1'b1;
    if (over)
      return value[39] ? 16'sh8000 : 16'sh7fff;
    return shifted[15:0];
  endfunction

  function automatic logic [1023:0] seed_table();
    logic [1023:0] table_bits;
    for (int i = 0; i < 64; i++)
      table_bits[16*i +: 16] = 16'((64'd1 << 31) / (64'd512 * 64'(i + 64) + 64'd256));
    return table_bits;
  endfunction

  localparam logic [1023:0] SEED = seed_table();

  typedef logic [39:0] row_t;

  // Sum of up to four rows and two ones, through two carry-save levels and
  // one prefix add. The ones take the free low bits of the carries.
  function automatic row_t sum4(input row_t a, input row_t b, input row_t c, input row_t d,
                                input logic [1:0] ones);
    row_t sum_1;
    row_t carry_1;
    row_t sum_2;
    row_t carry_2;
    sum_1      = a ^ b ^ c;
    carry_1    = ((a & b) | (a & c) | (b & c)) << 1;
    carry_1[0] = ones[0];
    sum_2      = sum_1 ^ carry_1 ^ d;
    carry_2    = ((sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d)) << 1;
    return srt_pkg::fast_add(sum_2, carry_2, ones[1]);
  endfunction

  // Operands of the two E3 products of each adjugate entry
  localparam int FIRST_A  [6] = '{1, 0, 0, 4, 3, 3};
  localparam int FIRST_B  [6] = '{2, 2, 1, 5, 5, 4};
  localparam int SECOND_A [6] = '{5, 4, 3, 3, 4, 0};
  localparam int SECOND_B [6] = '{5, 4, 3, 2, 1, 5};

  // Row and column of each of the six entries
  localparam int SECOND_ROW6    [6] = '{0, 1, 2, 0, 0, 1};
  localparam int SECOND_COLUMN6 [6] = '{0, 1, 2, 1, 2, 2};

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  // step[c] marks cycle c after in_valid. Bins are at least 8 cycles apart,
  // so every unit and register below serves one bin within an 8-cycle window.
  logic [LATENCY_P:1] step_q;
  logic [LATENCY_P:0] step;

  assign step = {step_q, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step[LATENCY_P-1:0];
  end

  // --------------------------------------------------------------------------
  // E1, E2, E7 inputs
  // --------------------------------------------------------------------------

  logic signed [20:0] pm_in [6];
  logic signed [22:0] s_in  [6];
  logic signed [22:0] innovation_in [3];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [20:0] p_value;
      logic signed [20:0] ra_value;
      logic signed [21:0] raised;
      p_value  = in_state_p[21*k +: 21];
      ra_value = in_noise[21*k +: 21];
      // Both sums of S are formed beside p + q, which only selects one
      if (k < 3) begin
        logic [22:0] s_open;
        logic [22:0] s_limited;
        raised    = 22'(sum4(row_t'(p_value), row_t'(cfg_q), '0, '0, 2'b00));
        s_open    = 23'(sum4(row_t'(p_value), row_t'(cfg_q), row_t'(ra_value), row_t'(cfg_r), 2'b00));
        s_limited = 23'(sum4(row_t'(21'sd1048575), row_t'(ra_value), row_t'(cfg_r), '0, 2'b00));
        pm_in[k]  = (raised > 22'sd1048575) ? 21'sd1048575 : raised[20:0];
        s_in[k]   = (raised > 22'sd1048575) ? s_limited : s_open;
      end else begin
        pm_in[k] = p_value;
        s_in[k]  = 23'(sum4(row_t'(p_value), row_t'(ra_value), '0, '0, 2'b00));
      end
    end
  end

  logic signed [20:0] pm_r [6];
  logic signed [20:0] pm_b [6];
  logic signed [20:0] pm_c [6];
  logic signed [22:0] s_r  [6];
  logic signed [22:0] innovation_r [3];
  logic signed [15:0] nu_r [3];
  logic        [3:0]  b_r [3];
  logic        [62:0] xp_r;
  logic        [62:0] xp_b;
  logic        [7:0]  tag_r;
  logic        [7:0]  tag_b;
  logic        [7:0]  tag_c;
  logic        [62:0] state_x_r;
  logic        [62:0] ref_step_r;
  logic        [62:0] error_r;

  // The innovation is formed in cycle 1 from its operands held at entry,
  // because the working step reaches the port through the held-step select
  // of the partition.
  always_comb begin
    for (int k = 0; k < 3; k++)
      innovation_in[k] = 23'(sum4(row_t'($signed(state_x_r[21*k +: 21])),
                                  ~row_t'($signed(ref_step_r[21*k +: 21])),
                                  row_t'($signed(error_r[21*k +: 21])),
                                  ~row_t'($signed(xp_r[21*k +: 21])), 2'b11));
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      pm_r       <= pm_in;
      s_r        <= s_in;
      state_x_r  <= in_state_x;
      ref_step_r <= ref_step;
      error_r    <= in_error;
      xp_r       <= in_pred;
      tag_r      <= in_tag;
    end
    if (step[1])
      innovation_r <= innovation_in;
    if (step[2])
      for (int k = 0; k < 3; k++) begin
        row_t aligned;
        aligned  = row_t'(40'(innovation_r[k]) <<< 5 >>> (4'd10 - b_r[k]));
        nu_r[k] <= shift_sat16(srt_pkg::fast_add(aligned, '0, 1'b1), 6'd1);
      end
    if (step[8]) begin
      pm_b  <= pm_r;
      xp_b  <= xp_r;
      tag_b <= tag_r;
    end
    if (step[16]) begin
      pm_c  <= pm_b;
      tag_c <= tag_b;
    end
  end

  // --------------------------------------------------------------------------
  // EN scale
  // --------------------------------------------------------------------------

  // top is the leading 1 of the largest diagonal of S, 19 - a. Axis i is
  // scaled by a further 2^b_i, so entry ij of Sh is S_ij (2^15 << a + b_i +
  // b_j) >>> 20, done as (S_ij << 15) >>> amount_ij.
  logic [4:0]  top_in;
  logic [4:0]  top_r;
  logic [4:0]  lead_in  [3];
  logic [3:0]  b_in     [3];
  logic [4:0]  amount   [6];
  logic [3:0]  m_in;
  logic [3:0]  m_r;

  // top is found from the OR of the positive diagonals, beside the three
  // leads rather than behind them
  always_comb begin
    logic [22:0] bits;
    bits   = '0;
    top_in = '0;
    for (int i = 0; i < 3; i++) begin
      lead_in[i] = '0;
      for (int bit_index = 1; bit_index < 23; bit_index++)
        if (!s_r[i][22] && s_r[i][bit_index])
          lead_in[i] = 5'(bit_index);
      if (!s_r[i][22])
        bits = bits | s_r[i];
    end
    for (int bit_index = 1; bit_index < 23; bit_index++)
      if (bits[bit_index])
        top_in = 5'(bit_index);
    for (int i = 0; i < 3; i++)
      b_in[i] = 4'((top_in - lead_in[i]) >> 1);
  end

  always_comb begin
    for (int k = 0; k < 6; k++)
      amount[k] = 5'(6'd1 + 6'(top_r) - 6'(b_r[SECOND_ROW6[k]]) - 6'(b_r[SECOND_COLUMN6[k]]));
  end

  // The six shifters form Sh in cycle 2, the diagonal of Pnh in cycle 3 and
  // Pmh in cycle 5. A left shift of Pmh beyond 15 saturates as 15 does, so
  // its amount stops at 0.
  logic signed [15:0] sh_r  [6];
  logic signed [15:0] pnh_r [6];
  logic signed [15:0] pnh_b [6];
  logic signed [15:0] pnh_c [6];
  logic signed [15:0] scaled [6];

  logic [4:0] pm_shift_r [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [22:0] value;
      value     = step[2] ? s_r[k] : 23'(pm_r[k]);
      scaled[k] = shift_sat16(40'(value) <<< 15, 6'(step[5] ? pm_shift_r[k] : amount[k]));
    end
  end

  // m = max(0, 14 - leading 1 of the largest diagonal of Pnh)
  always_comb begin
    logic [14:0] bits;
    bits = 15'd1;
    for (int k = 0; k < 3; k++)
      if (!pnh_r[k][15])
        bits = bits | 15'(pnh_r[k]);
    m_in = 4'd14;
    for (int bit_index = 1; bit_index < 15; bit_index++)
      if (bits[bit_index])
        m_in = 4'(14 - bit_index);
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      top_r <= top_in;
      b_r   <= b_in;
    end
    if (step[4]) begin
      m_r <= m_in;
      for (int k = 0; k < 6; k++)
        pm_shift_r[k] <= (amount[k] > 5'(m_in)) ? amount[k] - 5'(m_in) : 5'd0;
    end
    if (step[2])
      sh_r <= scaled;
    if (step[3] || step[5])
      pnh_r <= scaled;
    if (step[10])
      pnh_b <= pnh_r;
    if (step[18])
      pnh_c <= pnh_b;
  end

  // Shifts of E9, E13 and E14, kept past the next bin's EN
  logic [4:0]  bm_b      [3];
  logic [3:0]  m_b;
  logic [5:0]  removal_b [6];
  logic [5:0]  removal_c [6];

  always_ff @(posedge clk) begin
    if (step[9]) begin
      m_b <= m_r;
      for (int i = 0; i < 3; i++)
        bm_b[i] <= 5'(b_r[i]) + 5'(m_r);
      for (int k = 0; k < 6; k++)
        removal_b[k] <= 6'd30 - 6'(amount[k]) + 6'(m_r);
    end
    if (step[17])
      removal_c <= removal_b;
  end

  // --------------------------------------------------------------------------
  // MAC units
  // --------------------------------------------------------------------------

  // Group A: E3 in cycles 3-4, E4 in cycle 7, W rows 0 and 1 in cycles 7-10
  // Group B: E8 in cycles 7-9, E9 in cycles 11-13
  // Group C: W row 2 in cycles 11-13, E10 in cycle 16
  // Group R: E6 in cycles 11 and 13
  // Group E: E13 in cycles 14-19, E14 in cycles 20-21
  localparam int A_SUM = 34;
  localparam int W_SUM = 36;

  logic               a_valid      [6];
  logic               a_accumulate [6];
  logic               a_subtract   [6];
  logic [A_SUM-1:0]   a_offset     [6];
  logic signed [15:0] a_op_a       [6];
  logic signed [15:0] a_op_b       [6];
  logic [A_SUM-1:0]   a_sum        [6];
  logic [A_SUM-1:0]   a_carry      [6];
  logic signed [A_SUM-1:0] a_acc   [6];

  logic               b_valid      [3];
  logic               b_accumulate [3];
  logic [A_SUM-1:0]   b_offset     [3];
  logic signed [15:0] b_op_a       [3];
  logic signed [15:0] b_op_b       [3];
  logic signed [A_SUM-1:0] b_acc   [3];

  logic               c_valid      [3];
  logic               c_accumulate [3];
  logic [W_SUM-1:0]   c_offset     [3];
  logic signed [15:0] c_op_a       [3];
  logic signed [17:0] c_op_b       [3];
  logic signed [W_SUM-1:0] c_acc   [3];

  logic               e_valid      [3];
  logic               e_accumulate [3];
  logic [W_SUM-1:0]   e_offset     [3];
  logic signed [15:0] e_op_a       [3];
  logic signed [17:0] e_op_b       [3];
  logic signed [W_SUM-1:0] e_acc   [3];

  logic               r_valid;
  logic               r_subtract;
  logic [W_SUM-1:0]   r_offset;
  logic signed [17:0] r_op_a;
  logic signed [17:0] r_op_b;
  logic signed [W_SUM-1:0] r_acc;

  for (genvar m = 0; m < 6; m++) begin : g_unit_a
    srt_mac #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .SUM_WIDTH (A_SUM)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (a_valid[m]),
      .in_accumulate (a_accumulate[m]),
      .in_subtract   (a_subtract[m]),
      .in_offset     (a_offset[m]),
      .in_a          (a_op_a[m]),
      .in_b          (a_op_b[m]),
      .product_sum   (a_sum[m]),
      .product_carry (a_carry[m]),
      .acc           (a_acc[m])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_unit_b
    srt_mac #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .SUM_WIDTH (A_SUM)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (b_valid[m]),
      .in_accumulate (b_accumulate[m]),
      .in_subtract   (1'b0),
      .in_offset     (b_offset[m]),
      .in_a          (b_op_a[m]),
      .in_b          (b_op_b[m]),
      .product_sum   (),
      .product_carry (),
      .acc           (b_acc[m])
    );

    srt_mac #(
      .A_WIDTH   (16),
      .B_WIDTH   (18),
      .SUM_WIDTH (W_SUM)
    ) u_mac_c (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (c_valid[m]),
      .in_accumulate (c_accumulate[m]),
      .in_subtract   (1'b0),
      .in_offset     (c_offset[m]),
      .in_a          (c_op_a[m]),
      .in_b          (c_op_b[m]),
      .product_sum   (),
      .product_carry (),
      .acc           (c_acc[m])
    );

    srt_mac #(
      .A_WIDTH   (16),
      .B_WIDTH   (18),
      .SUM_WIDTH (W_SUM)
    ) u_mac_e (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (e_valid[m]),
      .in_accumulate (e_accumulate[m]),
      .in_subtract   (1'b0),
      .in_offset     (e_offset[m]),
      .in_a          (e_op_a[m]),
      .in_b          (e_op_b[m]),
      .product_sum   (),
      .product_carry (),
      .acc           (e_acc[m])
    );
  end

  srt_mac #(
    .A_WIDTH   (18),
    .B_WIDTH   (18),
    .SUM_WIDTH (W_SUM)
  ) u_mac_r (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (r_valid),
    .in_accumulate (1'b0),
    .in_subtract   (r_subtract),
    .in_offset     (r_offset),
    .in_a          (r_op_a),
    .in_b          (r_op_b),
    .product_sum   (),
    .product_carry (),
    .acc           (r_acc)
  );

  // --------------------------------------------------------------------------
  // E3 adjugate and E4 determinant
  // --------------------------------------------------------------------------

  // ca = max(0, leading 1 of the largest diagonal of adj(Sh) - 14)
  logic signed [15:0] c_r [6];
  logic [4:0]         adjugate_shift;

  always_comb begin
    logic [A_SUM-1:0] bits;
    bits = '0;
    for (int k = 0; k < 3; k++)
      if (!a_acc[k][A_SUM-1])
        bits = bits | a_acc[k];
    adjugate_shift = '0;
    for (int bit_index = 15; bit_index < A_SUM - 1; bit_index++)
      if (bits[bit_index])
        adjugate_shift = 5'(bit_index - 14);
  end

  always_ff @(posedge clk) begin
    if (step[6])
      for (int k = 0; k < 6; k++)
        c_r[k] <= shift_sat16(40'(a_acc[k]), 6'(adjugate_shift));
  end

  // The E4 products of units A0 to A2 are summed here from their carry-save
  // registers, one cycle ahead of an accumulation.
  logic signed [A_SUM-1:0] det_r;

  always_ff @(posedge clk) begin
    if (step[8])
      det_r <= a_sum[0] + a_carry[0] + a_sum[1] + a_carry[1] + a_sum[2] + a_carry[2];
  end

  // --------------------------------------------------------------------------
  // E5 normalization
  // --------------------------------------------------------------------------

  logic [32:0] dpos;
  logic [5:0]  n_in;
  logic [5:0]  n_r;
  logic [15:0] md_in;
  logic [15:0] md_r;
  logic [15:0] y0_r;

  always_comb begin
    dpos = (det_r > 34'sd32768) ? 33'(det_r) : 33'd32768;
    n_in = 6'd15;
    for (int b = 16; b < 33; b++)
      if (!det_r[33] && det_r[b])
        n_in = 6'(b);
    md_in = 16'(dpos >> (n_in - 6'd15));
  end

  // The E9 shift n - 13 + b_i + m stops at 33, where h is 0 for any sum of
  // three 16 x 16 products and the rounding offset still fits A_SUM.
  logic [5:0]  h_shift_r [3];
  logic [5:0]  y_shift_b;

  always_ff @(posedge clk) begin
    if (step[9]) begin
      n_r  <= n_in;
      md_r <= md_in;
    end
    if (step[10]) begin
      y0_r <= SEED[16*md_r[14:9] +: 16];
      for (int i = 0; i < 3; i++)
        h_shift_r[i] <= (7'(n_r) + 7'(bm_b[i]) > 7'd46) ? 6'd33 : 6'(n_r + 6'(bm_b[i]) - 6'd13);
    end
    if (step[17])
      y_shift_b <= 6'(n_r) - 6'd14 + 6'(m_b);
  end

  // --------------------------------------------------------------------------
  // E6 reciprocal
  // --------------------------------------------------------------------------

  // ee = 2^32 - md y0 is formed by the unit itself in cycle 11, and its
  // accumulator feeds the rd product in cycle 13.
  logic [16:0] rd_r;

  always_comb begin
    r_valid    = step[11] || step[13];
    r_subtract = step[11];
    r_offset   = step[11] ? W_SUM'(64'd1 << 32) : '0;
    r_op_a     = 18'($signed({2'b00, y0_r}));
    r_op_b     = step[11] ? 18'($signed({2'b00, md_r})) : 18'(r_acc >>> 15);
  end

  always_ff @(posedge clk) begin
    if (step[15])
      rd_r <= 17'(r_acc >>> 16);
  end

  // --------------------------------------------------------------------------
  // Group A schedule
  // --------------------------------------------------------------------------

  // W row 0 goes to units A3 to A5 from cycle 7 and row 1 to A0 to A2 from
  // cycle 8, after their E4 products.
  logic signed [15:0] w_r [3][3];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      a_valid[m]      = 1'b0;
      a_accumulate[m] = 1'b0;
      a_subtract[m]   = 1'b0;
      a_offset[m]     = '0;
      a_op_a[m]       = '0;
      a_op_b[m]       = '0;
      if (step[3]) begin
        a_valid[m] = 1'b1;
        a_op_a[m]  = sh_r[FIRST_A[m]];
        a_op_b[m]  = sh_r[FIRST_B[m]];
      end
      if (step[4]) begin
        a_valid[m]      = 1'b1;
        a_accumulate[m] = 1'b1;
        a_subtract[m]   = 1'b1;
        a_op_a[m]       = sh_r[SECOND_A[m]];
        a_op_b[m]       = sh_r[SECOND_B[m]];
      end
      if (m < 3) begin
        if (step[7]) begin
          a_op_a[m] = c_r[pair(0, m)];
          a_op_b[m] = sh_r[pair(0, m)];
        end
        for (int k = 0; k < 3; k++)
          if (step[8+k]) begin
            a_valid[m]      = 1'b1;
            a_accumulate[m] = (k != 0);
            a_offset[m]     = (k == 0) ? A_SUM'(1 << 14) : '0;
            a_op_a[m]       = c_r[pair(1, k)];
            a_op_b[m]       = pnh_r[pair(k, m)];
          end
      end else begin
        for (int k = 0; k < 3; k++)
          if (step[7+k]) begin
            a_valid[m]      = 1'b1;
            a_accumulate[m] = (k != 0);
            a_offset[m]     = (k == 0) ? A_SUM'(1 << 14) : '0;
            a_op_a[m]       = c_r[pair(0, k)];
            a_op_b[m]       = pnh_r[pair(k, m - 3)];
          end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group B schedule: E8 gain and E9
  // --------------------------------------------------------------------------

  logic signed [15:0] g_wire;
  logic signed [15:0] g_r [3];
  logic signed [15:0] h_r [3];

  assign g_wire = sat16(64'(b_acc[0] >>> 13));

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      b_valid[i]      = 1'b0;
      b_accumulate[i] = 1'b0;
      b_offset[i]     = '0;
      b_op_a[i]       = '0;
      b_op_b[i]       = '0;
      for (int j = 0; j < 3; j++) begin
        if (step[7+j]) begin
          b_valid[i]      = 1'b1;
          b_accumulate[i] = (j != 0);
          b_offset[i]     = (j == 0) ? A_SUM'(1 << 12) : '0;
          b_op_a[i]       = c_r[pair(i, j)];
          b_op_b[i]       = nu_r[j];
        end
        if (step[11+j]) begin
          b_valid[i]      = 1'b1;
          b_accumulate[i] = (j != 0);
          b_offset[i]     = (j == 0) ? A_SUM'(64'd1 << (h_shift_r[i] - 6'd1)) : '0;
          b_op_a[i]       = (j == 0) ? g_wire : g_r[j];
          b_op_b[i]       = pnh_b[pair(i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[11])
      for (int i = 0; i < 3; i++)
        g_r[i] <= sat16(64'(b_acc[i] >>> 13));
    if (step[15])
      for (int i = 0; i < 3; i++)
        h_r[i] <= sat16(64'(b_acc[i] >>> h_shift_r[i]));
  end

  // --------------------------------------------------------------------------
  // Group C schedule: W row 2 and E10
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      c_valid[j]      = 1'b0;
      c_accumulate[j] = 1'b0;
      c_offset[j]     = '0;
      c_op_a[j]       = '0;
      c_op_b[j]       = '0;
      for (int k = 0; k < 3; k++)
        if (step[11+k]) begin
          c_valid[j]      = 1'b1;
          c_accumulate[j] = (k != 0);
          c_offset[j]     = (k == 0) ? W_SUM'(1 << 14) : '0;
          c_op_a[j]       = c_r[pair(2, k)];
          c_op_b[j]       = 18'(pnh_b[pair(k, j)]);
        end
      if (step[16]) begin
        c_valid[j]  = 1'b1;
        c_offset[j] = W_SUM'($signed(xp_b[21*j +: 21])) <<< 10;
        c_op_a[j]   = h_r[j];
        c_op_b[j]   = 18'($signed({1'b0, rd_r}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[11])
      for (int j = 0; j < 3; j++)
        w_r[0][j] <= sat16(64'(a_acc[3+j] >>> 15));
    if (step[12])
      for (int j = 0; j < 3; j++)
        w_r[1][j] <= sat16(64'(a_acc[j] >>> 15));
    if (step[15])
      for (int j = 0; j < 3; j++)
        w_r[2][j] <= sat16(64'(c_acc[j] >>> 15));
  end

  // --------------------------------------------------------------------------
  // E10, E11 rotation result
  // --------------------------------------------------------------------------

  // xp enters E10 as the offset xp 2^10. Because |xp| < 2^20, the single
  // saturation of (h rd + xp 2^10) >>> 10 to 21 bits equals the two
  // saturations of D and x+.
  logic [62:0] x_r;

  always_ff @(posedge clk) begin
    if (step[18]) begin
      for (int i = 0; i < 3; i++)
        x_r[21*i +: 21] <= 21'(saturate(64'(c_acc[i] >>> 10), 21));
      x_tag <= tag_c;
    end
  end

  assign x_new   = x_r;
  assign x_valid = step[LATENCY_X];

  // --------------------------------------------------------------------------
  // Group E schedule: E13 and E14 products
  // --------------------------------------------------------------------------

  // Unit m forms Y(m, m) from cycle 14, then Y01, Y02 or Y12 from cycle 17,
  // then the two E14 products of those entries in cycles 20 and 21.
  localparam int SECOND_ROW    [3] = '{0, 0, 1};
  localparam int SECOND_COLUMN [3] = '{1, 2, 2};

  logic signed [15:0] y_first_r [3];
  logic signed [15:0] y_second  [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      y_second[m]     = shift_sat16(40'(e_acc[m]), y_shift_b);
      e_valid[m]      = 1'b0;
      e_accumulate[m] = 1'b0;
      e_offset[m]     = '0;
      e_op_a[m]       = '0;
      e_op_b[m]       = '0;
      for (int k = 0; k < 3; k++) begin
        if (step[14+k]) begin
          e_valid[m]      = 1'b1;
          e_accumulate[m] = (k != 0);
          e_offset[m]     = (k == 0) ? W_SUM'(64'd1 << (6'(n_r) - 6'd15 + 6'(m_b))) : '0;
          e_op_a[m]       = w_r[k][m];
          e_op_b[m]       = 18'(pnh_b[pair(m, k)]);
        end
        if (step[17+k]) begin
          e_valid[m]      = 1'b1;
          e_accumulate[m] = (k != 0);
          e_offset[m]     = (k == 0) ? W_SUM'(64'd1 << (6'(n_r) - 6'd15 + 6'(m_b))) : '0;
          e_op_a[m]       = w_r[k][SECOND_COLUMN[m]];
          e_op_b[m]       = 18'((k == 2) ? pnh_c[pair(SECOND_ROW[m], k)]
                                         : pnh_b[pair(SECOND_ROW[m], k)]);
        end
      end
      if (step[20]) begin
        e_valid[m] = 1'b1;
        e_op_a[m]  = y_first_r[m];
        e_op_b[m]  = 18'($signed({1'b0, rd_r}));
      end
      if (step[21]) begin
        e_valid[m] = 1'b1;
        e_op_a[m]  = y_second[m];
        e_op_b[m]  = 18'($signed({1'b0, rd_r}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[18])
      for (int m = 0; m < 3; m++)
        y_first_r[m] <= shift_sat16(40'(e_acc[m]), y_shift_b);
  end

  // --------------------------------------------------------------------------
  // E14 covariance result
  // --------------------------------------------------------------------------

  // The diagonal takes the shift in cycle 22 and the difference in cycle 23.
  // The off-diagonal takes both in cycle 23 and is held, so that H can be
  // formed from it in cycle 24. p_r holds U from cycle 24 and P+ from
  // cycle 28.
  logic [5:0][20:0]   p_r;
  logic [5:0][20:0]   p_limited;
  logic [5:0][20:0]   p_limited_r;
  logic               guard_pass;
  logic signed [35:0] removed_r      [3];
  logic signed [36:0] difference     [3];
  logic signed [36:0] off_difference [3];
  logic signed [20:0] off_diagonal_r [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      logic signed [35:0] off_removed;
      off_removed       = e_acc[m] >>> removal_c[3+m];
      difference[m]     = 37'(srt_pkg::fast_add(row_t'(pm_c[m]), ~row_t'(removed_r[m]), 1'b1));
      off_difference[m] = 37'(srt_pkg::fast_add(row_t'(pm_c[3+m]), ~row_t'(off_removed), 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (step[22])
        removed_r[m] <= e_acc[m] >>> removal_c[m];
      if (step[23]) begin
        p_r[m]            <= (difference[m] < 0) ? 21'sd0 : 21'(saturate(64'(difference[m]), 21));
        off_diagonal_r[m] <= 21'(saturate(64'(off_difference[m]), 21));
      end
      if (step[24])
        p_r[3+m] <= off_diagonal_r[m];
    end
    if (step[27])
      p_r <= guard_pass ? p_r : p_limited_r;
  end

  // --------------------------------------------------------------------------
  // E15 positive semi-definite guard
  // --------------------------------------------------------------------------

  // Cycle 24 forms H beside the off-diagonal of U, cycle 25 the 2x2 minors
  // and cofactors in carry-save form, cycle 26 their signs and the three
  // determinant products in carry-save form, cycle 27 their sum, the sign
  // and the choice. The terms are kept as two rows modulo 2^GUARD_DET,
  // which is exact for the determinant products, so no carry chain
  // precedes them.
  localparam int GUARD      = 12;
  localparam int GUARD_TERM = 2 * GUARD + 2;
  localparam int GUARD_DET  = GUARD_TERM + GUARD + 2;

  logic [2:0]                    guard_k    [3];
  logic signed [GUARD-1:0]       guard_h    [6];
  logic signed [GUARD-1:0]       guard_h_r  [6];
  logic                          guard_fits;
  logic                          guard_fits_r;
  logic [GUARD_DET-1:0]          guard_sum   [10];
  logic [GUARD_DET-1:0]          guard_carry [10];
  logic [GUARD_DET-1:0]          guard_term_sum     [5];
  logic [GUARD_DET-1:0]          guard_term_carry   [5];
  logic [GUARD_DET-1:0]          guard_term_sum_r   [5];
  logic [GUARD_DET-1:0]          guard_term_carry_r [5];
  logic [2:0]                    guard_term_negative;
  logic                          guard_fail_r;
  logic [GUARD_DET-1:0]          guard_det_sum     [3];
  logic [GUARD_DET-1:0]          guard_det_carry   [3];
  logic [GUARD_DET-1:0]          guard_det_sum_r   [3];
  logic [GUARD_DET-1:0]          guard_det_carry_r [3];
  logic signed [GUARD_DET-1:0]   guard_det;

  // H = D U D - margin I with D = diag(2^-k), k from the leading 1 of U_ii
  always_comb begin
    logic [GUARD-1:0] margin;
    margin = '0;
    for (int i = 0; i < 3; i++) begin
      guard_k[i] = 3'd0;
      for (int b = GUARD - 1; b < 20; b++)
        if (p_r[i][b])
          guard_k[i] = 3'((b - GUARD + 3) >> 1);
      if (guard_k[i] != 3'd0)
        margin = GUARD'(2);
    end
    guard_fits = 1'b1;
    for (int i = 0; i < 3; i++)
      guard_h[i] = $signed(GUARD'($unsigned(p_r[i]) >> (2 * guard_k[i])) - margin);
    for (int m = 0; m < 3; m++) begin
      logic signed [20:0] shifted;
      shifted = off_diagonal_r[m] >>> (4'(guard_k[SECOND_ROW[m]]) + 4'(guard_k[SECOND_COLUMN[m]]));
      if (shifted >= (21'sd1 <<< (GUARD - 1)) || shifted < -(21'sd1 <<< (GUARD - 1)))
        guard_fits = 1'b0;
      guard_h[3+m] = shifted[GUARD-1:0];
    end
  end

  // Products of the 2x2 terms, in pairs: m01, m02, m12, c01, c02
  localparam int PRODUCT_A [10] = '{0, 3, 0, 4, 1, 5, 4, 3, 3, 4};
  localparam int PRODUCT_B [10] = '{1, 3, 2, 4, 2, 5, 5, 2, 5, 1};

  for (genvar m = 0; m < 10; m++) begin : g_guard_product
    srt_booth_mult #(
      .A_WIDTH (GUARD),
      .B_WIDTH (GUARD),
      .WIDTH   (GUARD_DET)
    ) u_product (
      .a         (guard_h_r[PRODUCT_A[m]]),
      .b         (guard_h_r[PRODUCT_B[m]]),
      .negate    (m % 2 == 1),
      .addend    ('0),
      .sum_row   (guard_sum[m]),
      .carry_row (guard_carry[m])
    );
  end

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      row_t sum_1;
      row_t carry_1;
      sum_1   = guard_sum[2*t] ^ guard_carry[2*t] ^ guard_sum[2*t+1];
      carry_1 = ((guard_sum[2*t] & guard_carry[2*t]) | (guard_sum[2*t] & guard_sum[2*t+1])
                 | (guard_carry[2*t] & guard_sum[2*t+1])) << 1;
      guard_term_sum[t]   = sum_1 ^ carry_1 ^ guard_carry[2*t+1];
      guard_term_carry[t] = ((sum_1 & carry_1) | (sum_1 & guard_carry[2*t+1])
                             | (carry_1 & guard_carry[2*t+1])) << 1;
    end
    for (int t = 0; t < 3; t++) begin
      row_t total;
      total                  = srt_pkg::fast_add(guard_term_sum_r[t], guard_term_carry_r[t], 1'b0);
      guard_term_negative[t] = total[GUARD_TERM-1];
    end
  end

  always_ff @(posedge clk) begin
    if (step[24]) begin
      guard_h_r    <= guard_h;
      guard_fits_r <= guard_fits;
    end
    if (step[25]) begin
      guard_term_sum_r   <= guard_term_sum;
      guard_term_carry_r <= guard_term_carry;
    end
    if (step[26]) begin
      guard_fail_r      <= !guard_fits_r || guard_h_r[0] < 0 || guard_h_r[1] < 0 || guard_h_r[2] < 0
                           || guard_term_negative != 3'b000;
      guard_det_sum_r   <= guard_det_sum;
      guard_det_carry_r <= guard_det_carry;
    end
  end

  // det(H) = H00 m12 + H01 c01 + H02 c02, each term times H as its two rows
  for (genvar m = 0; m < 3; m++) begin : g_guard_det
    logic [GUARD_DET-1:0] row_sum   [2];
    logic [GUARD_DET-1:0] row_carry [2];
    row_t                 sum_1;
    row_t                 carry_1;

    for (genvar r = 0; r < 2; r++) begin : g_row
      srt_booth_mult #(
        .A_WIDTH (GUARD_DET),
        .B_WIDTH (GUARD),
        .WIDTH   (GUARD_DET)
      ) u_product (
        .a         ((r == 0) ? guard_term_sum_r[m + 2] : guard_term_carry_r[m + 2]),
        .b         (guard_h_r[m == 0 ? 0 : m + 2]),
        .negate    (1'b0),
        .addend    ('0),
        .sum_row   (row_sum[r]),
        .carry_row (row_carry[r])
      );
    end

    assign sum_1              = row_sum[0] ^ row_carry[0] ^ row_sum[1];
    assign carry_1            = ((row_sum[0] & row_carry[0]) | (row_sum[0] & row_sum[1])
                                 | (row_carry[0] & row_sum[1])) << 1;
    assign guard_det_sum[m]   = sum_1 ^ carry_1 ^ row_carry[1];
    assign guard_det_carry[m] = ((sum_1 & carry_1) | (sum_1 & row_carry[1]) | (carry_1 & row_carry[1])) << 1;
  end

  // Six rows, one carry-save level ahead of the sum of four
  always_comb begin
    row_t rows [6];
    row_t first_sum;
    row_t first_carry;
    row_t second_sum;
    row_t second_carry;
    for (int m = 0; m < 3; m++) begin
      rows[2*m]   = row_t'(guard_det_sum_r[m]);
      rows[2*m+1] = row_t'(guard_det_carry_r[m]);
    end
    first_sum    = rows[0] ^ rows[1] ^ rows[2];
    first_carry  = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    second_sum   = rows[3] ^ rows[4] ^ rows[5];
    second_carry = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    guard_det    = GUARD_DET'(sum4(first_sum, first_carry, second_sum, second_carry, 2'b00));
  end
  assign guard_pass = !guard_fail_r && guard_det >= 0;

  // Limit on a failed test: |P_ij| <= min(U_ii, U_jj) / 2. The bound is
  // held from cycle 25 and the limited U from cycle 26.
  logic signed [20:0] bound_r          [3];
  logic signed [20:0] negative_bound_r [3];

  always_ff @(posedge clk) begin
    if (step[25])
      for (int m = 0; m < 3; m++) begin
        logic [20:0]        row;
        logic [20:0]        column;
        logic signed [20:0] bound;
        row                 = p_r[SECOND_ROW[m]];
        column              = p_r[SECOND_COLUMN[m]];
        bound               = $signed(((row < column) ? row : column) >> 1);
        bound_r[m]          <= bound;
        negative_bound_r[m] <= -bound;
      end
  end

  always_comb begin
    p_limited = p_r;
    for (int k = 3; k < 6; k++) begin
      if ($signed(p_r[k]) > bound_r[k-3])
        p_limited[k] = bound_r[k-3];
      else if ($signed(p_r[k]) < negative_bound_r[k-3])
        p_limited[k] = negative_bound_r[k-3];
    end
  end

  always_ff @(posedge clk) begin
    if (step[26]) begin
      p_limited_r <= p_limited;
      p_x         <= x_r;
      p_tag       <= x_tag;
    end
  end

  assign p_new   = p_r;
  assign p_valid = step[LATENCY_P];

endmodule

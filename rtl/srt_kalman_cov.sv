// ============================================================================
// srt_kalman_cov.sv : Joseph-form covariance and its stored factor
// ============================================================================

module srt_kalman_cov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [197:0] in_gain,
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

  // Pivot cycles and the cycle of the output registers
  localparam int PIVOT_0 = 8;
  localparam int PIVOT_1 = 23;
  localparam int PIVOT_2 = 38;
  localparam int DONE    = 50;

  if (LATENCY != DONE + 1) begin : g_latency
    $error("srt_kalman_cov: the schedule needs KALMAN_LATENCY_COV = DONE + 1");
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
  // so each unit below serves one bin within 8 cycles, and every register
  // read more than 8 cycles after it is written goes through a copy.
  // The vector runs past the latency only to fill the step port of the last
  // pivot, which leaves those bits unused.
  localparam int STEPS = PIVOT_2 + 17;

  logic [STEPS:1] step_q;
  logic [STEPS:0] step;

  assign step = {step_q, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step[STEPS-1:0];
  end

  // Each E8 unit has its own copy of steps 1-6, so that a step flop drives
  // the operand selects of one unit rather than those of all fifteen.
  logic [6:1] x_step [6];
  logic [6:1] y_step [6];
  logic [6:1] b_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 6; m++) begin
        x_step[m] <= '0;
        y_step[m] <= '0;
      end
      b_step <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        x_step[m] <= {x_step[m][5:1], in_valid};
        y_step[m] <= {y_step[m][5:1], in_valid};
      end
      b_step <= {b_step[5:1], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic signed [21:0] gain_r   [3][3];
  logic signed [20:0] lower_r  [3][3];
  logic signed [11:0] w_r      [3];
  logic        [19:0] q_r;
  logic        [20:0] noise_r;
  logic signed [23:0] cross_r  [6];
  logic signed [23:0] cross_in [6];
  row_t               noise_sum;

  // cross = 2^20 [i = j] - K_ij - K_ji, so that q G G^T = q (K K^T + 2^20 cross)
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      row_t first;
      row_t second;
      row_t third;
      row_t sum_1;
      row_t carry_1;
      first   = ~row_t'($signed(in_gain[22*(3*row_of(p)+column_of(p)) +: 22]));
      second  = ~row_t'($signed(in_gain[22*(3*column_of(p)+row_of(p)) +: 22]));
      third   = (row_of(p) == column_of(p)) ? row_t'((1 << 20) + 2) : row_t'(2);
      sum_1   = first ^ second ^ third;
      carry_1 = ((first & second) | (first & third) | (second & third)) << 1;
      cross_in[p] = 24'(srt_pkg::fast_add(sum_1, carry_1, 1'b0));
    end
  end

  assign noise_sum = srt_pkg::fast_add(row_t'(in_q), row_t'(in_r), 1'b0);

  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int i = 0; i < 3; i++) begin
        w_r[i] <= $signed(in_w[12*i +: 12]);
        for (int j = 0; j < 3; j++) begin
          gain_r[i][j]  <= $signed(in_gain[22*(3*i+j) +: 22]);
          lower_r[i][j] <= (i >= j) ? $signed(in_state_l[21*entry(i, j) +: 21]) : 21'sd0;
        end
      end
      q_r     <= in_q;
      noise_r <= noise_sum[20:0];
      for (int p = 0; p < 6; p++)
        cross_r[p] <= cross_in[p];
    end
  end

  // --------------------------------------------------------------------------
  // E8 units
  // --------------------------------------------------------------------------

  // Unit X: A = sat31((2^20 L - K L + 2^10) >> 11) in cycles 1-3, units
  //   0-2 column 0 of row m, units 3-5 columns 1 and 2 of row m - 3;
  //   16 (A A^T)_m in cycles 4-6
  // Unit Y: (K K^T)_m in cycles 1-3; 2^20 q cross + (q + r) K K^T + b_i b_j
  //   + 8 in cycles 4-6, with 16 floor on the diagonal
  // Unit B: b = K w in cycles 1-3
  // Cycle 7: P = (X + Y) >> 4, which holds P + floor on the diagonal. The
  //   rows of both units meet in four carry-save levels ahead of the prefix
  //   add, which is no deeper than a sum followed by a saturation.
  localparam int X_WIDTH = 70;
  localparam int Y_WIDTH = 70;

  logic                       x_load       [6];
  logic                       x_accumulate [6];
  logic                       x_negate     [6];
  logic [X_WIDTH-1:0]         x_offset     [6];
  logic signed [34:0]         x_a          [6];
  logic signed [30:0]         x_b          [6];
  logic [X_WIDTH-1:0]         x_sum        [6];
  logic [X_WIDTH-1:0]         x_carry      [6];
  logic [X_WIDTH-1:0]         x_total      [6];

  logic                       y_load       [6];
  logic                       y_accumulate [6];
  logic [Y_WIDTH-1:0]         y_offset     [6];
  logic signed [45:0]         y_a          [6];
  logic signed [34:0]         y_b          [6];
  logic [Y_WIDTH-1:0]         y_sum        [6];
  logic [Y_WIDTH-1:0]         y_carry      [6];
  logic [Y_WIDTH-1:0]         y_total      [6];

  logic                       b_load;
  logic                       b_accumulate;
  logic signed [21:0]         b_a          [3];
  logic signed [11:0]         b_w;
  logic [35:0]                b_total      [3];

  logic signed [30:0]         a_r          [3][3];
  logic signed [45:0]         kk_r         [6];
  logic signed [34:0]         b_r          [3];
  logic [65:0]                p_r          [6];

  for (genvar m = 0; m < 6; m++) begin : g_unit_x
    srt_kalman_cov_mac #(
      .A_WIDTH (35),
      .B_WIDTH (31),
      .WIDTH   (X_WIDTH)
    ) u_mac (
      .clk        (clk),
      .load       (x_load[m]),
      .accumulate (x_accumulate[m]),
      .negate     (x_negate[m]),
      .offset     (x_offset[m]),
      .a          (x_a[m]),
      .b          (x_b[m]),
      .sum_row    (x_sum[m]),
      .carry_row  (x_carry[m]),
      .total      (x_total[m])
    );

    srt_kalman_cov_mac #(
      .A_WIDTH (46),
      .B_WIDTH (35),
      .WIDTH   (Y_WIDTH)
    ) u_mac_y (
      .clk        (clk),
      .load       (y_load[m]),
      .accumulate (y_accumulate[m]),
      .negate     (1'b0),
      .offset     (y_offset[m]),
      .a          (y_a[m]),
      .b          (y_b[m]),
      .sum_row    (y_sum[m]),
      .carry_row  (y_carry[m]),
      .total      (y_total[m])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_unit_b
    srt_kalman_cov_mac #(
      .A_WIDTH (22),
      .B_WIDTH (12),
      .WIDTH   (36)
    ) u_mac (
      .clk        (clk),
      .load       (b_load),
      .accumulate (b_accumulate),
      .negate     (1'b0),
      .offset     ('0),
      .a          (b_a[i]),
      .b          (b_w),
      .sum_row    (),
      .carry_row  (),
      .total      (b_total[i])
    );
  end

  assign b_load       = b_step[1];
  assign b_accumulate = b_step[2] || b_step[3];

  always_comb begin
    b_w = '0;
    for (int i = 0; i < 3; i++)
      b_a[i] = '0;
    for (int k = 0; k < 3; k++) begin
      b_w = b_w | ({12{b_step[1+k]}} & w_r[k]);
      for (int i = 0; i < 3; i++)
        b_a[i] = b_a[i] | ({22{b_step[1+k]}} & gain_r[i][k]);
    end
  end

  // --------------------------------------------------------------------------
  // Unit X schedule
  // --------------------------------------------------------------------------

  // Columns of A in the order 1, 0, 2 for 16 A A^T, as column 1 is ready first
  function automatic int aa_column(input int k);
    return (k == 0) ? 1 : (k == 1) ? 0 : 2;
  endfunction

  // Operands are selected by AND-OR on the one-hot steps, one level ahead
  // of the Booth recoding. Units 0-2 take column 0 of A in cycles 1-3, units
  // 3-5 column 1 in cycles 1-2 and column 2 in cycle 3.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      int row;
      row             = (m < 3) ? m : m - 3;
      x_negate[m]     = x_step[m][1] || x_step[m][2] || x_step[m][3];
      x_load[m]       = x_step[m][1] || x_step[m][4] || (m >= 3 && x_step[m][3]);
      x_accumulate[m] = x_step[m][2] || x_step[m][5] || x_step[m][6] || (m < 3 && x_step[m][3]);
      x_offset[m]     = ({X_WIDTH{x_step[m][1]}}
                         & ((X_WIDTH'(lower_r[row][(m < 3) ? 0 : 1]) << 20) | X_WIDTH'(1 << 10)))
                        | ({X_WIDTH{x_step[m][3] && m >= 3}}
                           & ((X_WIDTH'(lower_r[row][2]) << 20) | X_WIDTH'(1 << 10)));
      x_a[m]          = '0;
      x_b[m]          = '0;
      for (int k = 0; k < 3; k++) begin
        int gain_column;
        int lower_row;
        int lower_column;
        gain_column  = (m < 3) ? k : (k == 0) ? 1 : 2;
        lower_row    = gain_column;
        lower_column = (m < 3) ? 0 : (k == 2) ? 2 : 1;
        x_a[m] = x_a[m] | ({35{x_step[m][1+k]}} & 35'(gain_r[row][gain_column]))
                 | ({35{x_step[m][4+k]}} & (35'(a_r[column_of(m)][aa_column(k)]) <<< 4));
        x_b[m] = x_b[m] | ({31{x_step[m][1+k]}} & 31'(lower_r[lower_row][lower_column]))
                 | ({31{x_step[m][4+k]}} & a_r[row_of(m)][aa_column(k)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (step[3] && m >= 3)
        a_r[m-3][1] <= 31'(saturate(80'($signed(x_total[m]) >>> 11), 31));
      if (step[4]) begin
        if (m < 3)
          a_r[m][0] <= 31'(saturate(80'($signed(x_total[m]) >>> 11), 31));
        else
          a_r[m-3][2] <= 31'(saturate(80'($signed(x_total[m]) >>> 11), 31));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit Y schedule
  // --------------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      y_load[m]       = y_step[m][1] || y_step[m][4];
      y_accumulate[m] = y_step[m][2] || y_step[m][3] || y_step[m][5] || y_step[m][6];
      y_offset[m]     = {Y_WIDTH{y_step[m][4]}} & (Y_WIDTH'(8) | ((m < 3) ? FLOOR_16 : '0));
      y_a[m]          = ({46{y_step[m][4]}} & (46'(cross_r[m]) <<< 20)) | ({46{y_step[m][5]}} & kk_r[m])
                        | ({46{y_step[m][6]}} & 46'(b_r[column_of(m)]));
      y_b[m]          = ({35{y_step[m][4]}} & 35'({1'b0, q_r})) | ({35{y_step[m][5]}} & 35'({1'b0, noise_r}))
                        | ({35{y_step[m][6]}} & b_r[row_of(m)]);
      for (int k = 0; k < 3; k++) begin
        y_a[m] = y_a[m] | ({46{y_step[m][1+k]}} & 46'(gain_r[column_of(m)][k]));
        y_b[m] = y_b[m] | ({35{y_step[m][1+k]}} & 35'(gain_r[row_of(m)][k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (step[4])
        kk_r[m] <= $signed(y_total[m][45:0]);
    end
    if (step[4])
      for (int i = 0; i < 3; i++)
        b_r[i] <= $signed(b_total[i][34:0]);
  end

  // --------------------------------------------------------------------------
  // P+ in Q56
  // --------------------------------------------------------------------------

  logic [Y_WIDTH-1:0] p_sum [6];

  for (genvar m = 0; m < 6; m++) begin : g_sum
    logic [Y_WIDTH-1:0] first_sum;
    logic [Y_WIDTH-1:0] first_carry;
    logic [Y_WIDTH-1:0] second_sum;
    logic [Y_WIDTH-1:0] second_carry;

    assign first_sum    = x_sum[m] ^ x_carry[m] ^ y_sum[m];
    assign first_carry  = ((x_sum[m] & x_carry[m]) | (x_sum[m] & y_sum[m])
                           | (x_carry[m] & y_sum[m])) << 1;
    assign second_sum   = first_sum ^ first_carry ^ y_carry[m];
    assign second_carry = ((first_sum & first_carry) | (first_sum & y_carry[m])
                           | (first_carry & y_carry[m])) << 1;

    srt_kalman_cov_add #(
      .WIDTH (Y_WIDTH)
    ) u_add (
      .a        (second_sum),
      .b        (second_carry),
      .carry_in (1'b0),
      .sum      (p_sum[m])
    );
  end

  always_ff @(posedge clk) begin
    if (step[7])
      for (int m = 0; m < 6; m++)
        p_r[m] <= p_sum[m][69:4];
  end

  // --------------------------------------------------------------------------
  // E9 column 0
  // --------------------------------------------------------------------------

  logic [2:0][39:0] quotient_0;
  logic [2:0][39:0] quotient_1;
  logic [2:0][39:0] quotient_2;
  logic [2:0][71:0] square_0;
  logic [2:0][71:0] square_1;
  logic [65:0]      p_11_b;
  logic [65:0]      p_21_b;
  logic [65:0]      p_22_b;
  logic [71:0]      e22_b;

  // Factor entries 10 and 20 in cycles 19-20, then d1 + floor = P11 + floor
  // - f10^2, v21 = P21 - f20 f10 and e22 = P22 + floor - f20^2 in cycles
  // 21-23 (Q56), then entry 00 in cycle 24
  always_ff @(posedge clk) begin
    if (step[15]) begin
      p_11_b <= p_r[1];
      p_21_b <= p_r[5];
      p_22_b <= p_r[2];
    end
    if (step[32])
      e22_b <= square_0[2];
  end

  srt_kalman_cov_root #(
    .DIVIDES  (3),
    .SQUARES  (3),
    .DIAGONAL (16)
  ) u_root_0 (
    .clk           (clk),
    .step          (step[PIVOT_0 +: 18]),
    .pivot         (72'($signed(p_r[0]))),
    .numerator     ({72'($signed(p_r[4])), 72'($signed(p_r[3]))}),
    .square_offset ({72'($signed(p_22_b)), 72'($signed(p_21_b)), 72'($signed(p_11_b))}),
    .quotient      (quotient_0),
    .square        (square_0)
  );

  // --------------------------------------------------------------------------
  // E9 column 1
  // --------------------------------------------------------------------------

  // Entry 21 in cycle 34, entry 11 in cycle 35, d2 + floor = e22 - f21^2 in
  // cycle 36
  srt_kalman_cov_root #(
    .DIVIDES  (2),
    .SQUARES  (1),
    .DIAGONAL (12)
  ) u_root_1 (
    .clk           (clk),
    .step          (step[PIVOT_1 +: 18]),
    .pivot         (square_0[0]),
    .numerator     ({72'd0, square_0[1]}),
    .square_offset ({144'd0, e22_b}),
    .quotient      (quotient_1),
    .square        (square_1)
  );

  // --------------------------------------------------------------------------
  // E9 column 2
  // --------------------------------------------------------------------------

  srt_kalman_cov_root #(
    .DIVIDES  (1),
    .SQUARES  (0),
    .DIAGONAL (11)
  ) u_root_2 (
    .clk           (clk),
    .step          (step[PIVOT_2 +: 18]),
    .pivot         (square_1[0]),
    .numerator     ('0),
    .square_offset ('0),
    .quotient      (quotient_2),
    .square        ()
  );

  // --------------------------------------------------------------------------
  // Stored factor
  // --------------------------------------------------------------------------

  logic [20:0] l00;
  logic [20:0] l11;
  logic [20:0] l10;
  logic [20:0] l20;
  logic [20:0] l21;
  logic [7:0]  tag_d;
  logic [62:0] x_d;

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (4)) u_l10 (
    .clk  (clk),
    .load ({step[45], step[37], step[29], step[21]}),
    .d    (stored(quotient_0[0])),
    .q    (l10)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (4)) u_l20 (
    .clk  (clk),
    .load ({step[46], step[38], step[30], step[22]}),
    .d    (stored(quotient_0[1])),
    .q    (l20)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (3)) u_l00 (
    .clk  (clk),
    .load ({step[42], step[34], step[26]}),
    .d    (quotient_0[2][20:0]),
    .q    (l00)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (2)) u_l21 (
    .clk  (clk),
    .load ({step[44], step[36]}),
    .d    (stored(quotient_1[0])),
    .q    (l21)
  );

  srt_kalman_cov_delay #(.WIDTH (21), .STAGES (2)) u_l11 (
    .clk  (clk),
    .load ({step[45], step[37]}),
    .d    (quotient_1[1][20:0]),
    .q    (l11)
  );

  srt_kalman_cov_delay #(.WIDTH (71), .STAGES (7)) u_pass (
    .clk  (clk),
    .load ({step[48], step[40], step[32], step[24], step[16], step[8], step[0]}),
    .d    ({in_tag, in_x}),
    .q    ({tag_d, x_d})
  );

  // Entry 22 is the last pivot's own register, written in the same cycle
  logic [104:0] factor_r;

  always_ff @(posedge clk) begin
    if (step[DONE]) begin
      factor_r <= {l21, l20, l10, l11, l00};
      p_x      <= x_d;
      p_tag    <= tag_d;
    end
  end

  assign p_new = {factor_r[104:42], quotient_2[0][20:0], factor_r[41:0]};

  assign p_valid = step[LATENCY];

endmodule

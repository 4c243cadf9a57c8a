// ============================================================================
// srt_tap_gen.sv : taps of a deviation turned by the reference
// ============================================================================

module srt_tap_gen #(
  parameter int ENGINES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [62:0] in_x,
  input  logic        turn_load,
  input  logic [47:0] turn_step,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [47:0] out_tap
);

  // The sine factor is loaded into the operand registers five cycles after
  // the half angle, so the three multipliers serve both products only when
  // bins are at least six cycles apart.
  localparam int SPACING = 8 / ENGINES;
  localparam bit SHARED  = (SPACING >= 6);
  localparam int WIDTH   = 34;
  localparam int ROW     = 40;

  // Each product unit takes SPACING of the 16 products of a bin, so a field
  // of four products lies on one unit, or on a pair of units at SPACING 2
  localparam int UNITS   = 16 / SPACING;
  localparam int TERMS   = (SPACING >= 4) ? 4 : SPACING;
  localparam int PIPE    = SPACING + 10;
  localparam int P_SUM   = 34;
  localparam int T_SUM   = 40;

  // Products of cp(h, Q) in field order, four per field
  localparam int HALF_INDEX [16] = '{0, 1, 2, 3, 0, 1, 2, 3, 2, 3, 0, 1, 2, 3, 0, 1};
  localparam int REF_INDEX  [16] = '{0, 1, 2, 3, 1, 0, 3, 2, 0, 1, 2, 3, 1, 0, 3, 2};
  localparam bit NEGATIVE   [16] = '{0, 1, 1, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1};

  typedef logic [ROW-1:0] row_t;

  function automatic logic signed [15:0] sat16(input logic signed [63:0] value);
    if (value > 64'sd32767)
      return 16'sh7fff;
    if (value < -64'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [11:0] sat12(input logic signed [63:0] value);
    if (value > 64'sd2047)
      return 12'h7ff;
    if (value < -64'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  // Carry-save reduction of up to eight rows to two
  function automatic logic [2*ROW-1:0] compress(input row_t rows [8], input int count);
    row_t level [8];
    int   remaining;
    level     = rows;
    remaining = count;
    while (remaining > 2) begin
      row_t next [8];
      int   groups;
      groups = remaining / 3;
      next   = '{default: '0};
      for (int g = 0; g < groups; g++) begin
        next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                      | (level[3*g+1] & level[3*g+2])) << 1;
      end
      for (int r = 3 * groups; r < remaining; r++)
        next[r - groups] = level[r];
      level     = next;
      remaining = remaining - groups;
    end
    return {level[1], level[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Valid and tag
  // --------------------------------------------------------------------------

  logic [PIPE-1:0] valid_pipe;
  logic [7:0]      tag_pipe [PIPE];
  logic [7:0]      first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[PIPE-2:0], in_valid};
    tag_pipe[0]    <= in_tag;
    first_pipe[0]  <= (in_tag == 8'd0);
    for (int s = 1; s < PIPE; s++)
      tag_pipe[s] <= tag_pipe[s-1];
    for (int s = 1; s < 8; s++)
      first_pipe[s] <= first_pipe[s-1];
  end

  // --------------------------------------------------------------------------
  // Stages 1, 2, 6 and 7: operands and product rows
  // --------------------------------------------------------------------------

  logic signed [15:0]      half_in [3];
  logic signed [17:0]      sine_factor;
  logic        [WIDTH-1:0] square_sum   [3];
  logic        [WIDTH-1:0] square_carry [3];
  logic        [WIDTH-1:0] sine_sum     [3];
  logic        [WIDTH-1:0] sine_carry   [3];

  always_comb begin
    for (int k = 0; k < 3; k++)
      half_in[k] = in_x[21*k+5 +: 16];
  end

  // -sn is formed as (16383 - t sf) >>> 14 inside the product, so the half
  // turn takes one add for every field
  if (SHARED) begin : g_shared
    for (genvar k = 0; k < 3; k++) begin : g_mult
      logic signed [17:0] operand_a;
      logic signed [15:0] operand_b;
      logic               negate;
      logic [WIDTH-1:0]   row_sum;
      logic [WIDTH-1:0]   row_carry;
      logic [WIDTH-1:0]   product_sum;
      logic [WIDTH-1:0]   product_carry;

      // operand_b keeps the half angle until the sine product
      always_ff @(posedge clk) begin
        if (valid_pipe[4])
          operand_a <= sine_factor;
        else
          operand_a <= 18'(half_in[k]);
        if (in_valid)
          operand_b <= half_in[k];
        product_sum   <= row_sum;
        product_carry <= row_carry;
      end

      assign negate = valid_pipe[5] && (k != 2);

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_mult (
        .a         (operand_a),
        .b         (operand_b),
        .negate    (negate),
        .addend    (negate ? WIDTH'(16383) : WIDTH'(0)),
        .sum_row   (row_sum),
        .carry_row (row_carry)
      );

      assign square_sum[k]   = product_sum;
      assign square_carry[k] = product_carry;
      assign sine_sum[k]     = product_sum;
      assign sine_carry[k]   = product_carry;
    end
  end else begin : g_split
    logic signed [17:0] sine_factor_6;

    always_ff @(posedge clk) begin
      sine_factor_6 <= sine_factor;
    end

    for (genvar k = 0; k < 3; k++) begin : g_mult
      logic signed [15:0] half_pipe [6];
      logic [WIDTH-1:0]   square_row_sum;
      logic [WIDTH-1:0]   square_row_carry;
      logic [WIDTH-1:0]   sine_row_sum;
      logic [WIDTH-1:0]   sine_row_carry;

      always_ff @(posedge clk) begin
        half_pipe[0] <= half_in[k];
        for (int s = 1; s < 6; s++)
          half_pipe[s] <= half_pipe[s-1];
        square_sum[k]   <= square_row_sum;
        square_carry[k] <= square_row_carry;
        sine_sum[k]     <= sine_row_sum;
        sine_carry[k]   <= sine_row_carry;
      end

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_square (
        .a         (18'(half_pipe[0])),
        .b         (half_pipe[0]),
        .negate    (1'b0),
        .addend    ('0),
        .sum_row   (square_row_sum),
        .carry_row (square_row_carry)
      );

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_sine (
        .a         (sine_factor_6),
        .b         (half_pipe[5]),
        .negate    (k != 2),
        .addend    ((k != 2) ? WIDTH'(16383) : WIDTH'(0)),
        .sum_row   (sine_row_sum),
        .carry_row (sine_row_carry)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: squared angle
  // --------------------------------------------------------------------------

  logic [17:0] angle_3;

  always_ff @(posedge clk) begin
    row_t             terms [8];
    logic [2*ROW-1:0] rows;
    logic [WIDTH-1:0] total;
    terms = '{default: '0};
    for (int k = 0; k < 3; k++) begin
      terms[2*k]   = ROW'(square_sum[k]);
      terms[2*k+1] = ROW'(square_carry[k]);
    end
    rows    = compress(terms, 6);
    total   = WIDTH'(srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0));
    angle_3 <= total[31:14];
  end

  // --------------------------------------------------------------------------
  // Stage 4: rows of u2 and of 2731 u
  // --------------------------------------------------------------------------

  logic [37:0] square_row;
  logic [37:0] square_carry_row;
  logic [37:0] angle_sum_4;
  logic [37:0] angle_carry_4;
  logic [29:0] term_sum_4;
  logic [29:0] term_carry_4;
  logic [16:0] angle_half_4;

  srt_booth_mult #(
    .A_WIDTH (19),
    .B_WIDTH (19),
    .WIDTH   (38)
  ) u_angle_square (
    .a         ({1'b0, angle_3}),
    .b         ({1'b0, angle_3}),
    .negate    (1'b0),
    .addend    ('0),
    .sum_row   (square_row),
    .carry_row (square_carry_row)
  );

  // 2731 = 2^11 + 2^9 + 2^7 + 2^5 + 2^3 + 2 + 1
  always_ff @(posedge clk) begin
    row_t             terms [8];
    logic [2*ROW-1:0] rows;
    terms = '{default: '0};
    for (int i = 0; i < 6; i++)
      terms[i] = ROW'(angle_3) << (2 * i + 1);
    terms[6]      = ROW'(angle_3);
    rows          = compress(terms, 7);
    term_sum_4    <= rows[29:0];
    term_carry_4  <= rows[ROW +: 30];
    angle_sum_4   <= square_row;
    angle_carry_4 <= square_carry_row;
    angle_half_4  <= angle_3[17:1];
  end

  // --------------------------------------------------------------------------
  // Stage 5: u2 and the first-order sine term
  // --------------------------------------------------------------------------

  logic [21:0] angle_sq_5;
  logic [15:0] sine_term_5;
  logic [16:0] angle_half_5;

  always_ff @(posedge clk) begin
    logic [37:0] product;
    logic [29:0] scaled;
    product      = 38'(srt_pkg::fast_add(ROW'(angle_sum_4), ROW'(angle_carry_4), 1'b0));
    scaled       = 30'(srt_pkg::fast_add(ROW'(term_sum_4), ROW'(term_carry_4), 1'b0));
    angle_sq_5   <= product[35:14];
    sine_term_5  <= scaled[29:14];
    angle_half_5 <= angle_half_4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: cosine and sine factor
  // --------------------------------------------------------------------------

  // Both are one floor of a sum, c = (683 u2 + (2^14 - u/2) 2^14) >> 14 and
  // sf = (137 u2 + (2^14 - t) 2^14) >> 14, so each takes a single carry
  // chain. The subtracted value enters as its complement plus a constant.
  logic signed [19:0] cosine_6;

  always_comb begin
    row_t             terms [8];
    logic [2*ROW-1:0] rows;
    row_t             total;
    terms    = '{default: '0};
    terms[0] = ROW'(angle_sq_5) << 7;
    terms[1] = ROW'(angle_sq_5) << 3;
    terms[2] = ROW'(angle_sq_5);
    terms[3] = ~ROW'(sine_term_5) << 14;
    terms[4] = ROW'(16385) << 14;
    rows        = compress(terms, 5);
    total       = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);
    sine_factor = 18'($signed(total) >>> 14);
  end

  // 683 = 2^9 + 2^7 + 2^5 + 2^3 + 2 + 1
  always_ff @(posedge clk) begin
    row_t             terms [8];
    logic [2*ROW-1:0] rows;
    row_t             total;
    terms = '{default: '0};
    for (int i = 0; i < 5; i++)
      terms[i] = ROW'(angle_sq_5) << (2 * i + 1);
    terms[5] = ROW'(angle_sq_5);
    terms[6] = ~ROW'(angle_half_5) << 14;
    terms[7] = ROW'(16385) << 14;
    rows     = compress(terms, 8);
    total    = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);
    cosine_6 <= 20'($signed(total) >>> 14);
  end

  // --------------------------------------------------------------------------
  // Stage 7: cosine field
  // --------------------------------------------------------------------------

  logic signed [15:0] cosine_7;

  always_ff @(posedge clk) begin
    cosine_7 <= sat16(64'(cosine_6));
  end

  // --------------------------------------------------------------------------
  // Stage 8: half turn
  // --------------------------------------------------------------------------

  // The fields are held for the products
  logic signed [15:0] half [4];

  always_ff @(posedge clk) begin
    logic signed [WIDTH-1:0] sine [3];
    for (int k = 0; k < 3; k++)
      sine[k] = WIDTH'(srt_pkg::fast_add(ROW'(sine_sum[k]), ROW'(sine_carry[k]), 1'b0));
    if (valid_pipe[6]) begin
      half[0] <= cosine_7;
      half[1] <= sat16(64'(sine[0] >>> 14));
      half[2] <= sat16(64'(sine[2] >>> 14));
      half[3] <= sat16(64'(sine[1] >>> 14));
    end
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Every broadcast turns shadow. Bin 0 copies shadow into working in the
  // cycle before its first product, so bins of the block before that are
  // still in the pipeline keep the old value.
  logic signed [15:0] shadow  [4];
  logic signed [15:0] working [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= '{16'sd16384, 16'sd0, 16'sd0, 16'sd0};
    end else if (valid_pipe[6] && first_pipe[6]) begin
      working <= shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Products with the reference
  // --------------------------------------------------------------------------

  logic                    product_valid      [UNITS];
  logic                    product_accumulate [UNITS];
  logic                    product_subtract   [UNITS];
  logic [P_SUM-1:0]        product_offset     [UNITS];
  logic signed [15:0]      product_a          [UNITS];
  logic signed [15:0]      product_b          [UNITS];
  logic signed [P_SUM-1:0] product_acc        [UNITS];

  for (genvar m = 0; m < UNITS; m++) begin : g_product
    srt_mac #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .SUM_WIDTH (P_SUM)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (product_valid[m]),
      .in_accumulate (product_accumulate[m]),
      .in_subtract   (product_subtract[m]),
      .in_offset     (product_offset[m]),
      .in_a          (product_a[m]),
      .in_b          (product_b[m]),
      .product_sum   (),
      .product_carry (),
      .acc           (product_acc[m])
    );

    always_comb begin
      product_valid[m]      = 1'b0;
      product_accumulate[m] = 1'b0;
      product_subtract[m]   = 1'b0;
      product_offset[m]     = '0;
      product_a[m]          = '0;
      product_b[m]          = '0;
      for (int s = 0; s < SPACING; s++) begin
        int p;
        p = m * SPACING + s;
        if (valid_pipe[7+s]) begin
          product_valid[m]      = 1'b1;
          product_accumulate[m] = (p % TERMS != 0);
          product_subtract[m]   = NEGATIVE[p];
          product_offset[m]     = (p % 4 == 0) ? P_SUM'(1 << 17) : '0;
          product_a[m]          = half[HALF_INDEX[p]];
          product_b[m]          = working[REF_INDEX[p]];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap fields
  // --------------------------------------------------------------------------

  // Field f is complete two cycles after its last product and is rounded
  // then
  logic [47:0] tap;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      int                    last;
      int                    unit;
      logic signed [P_SUM:0] total;
      last  = (4 * f + 3) % SPACING;
      unit  = (4 * f) / SPACING;
      total = (P_SUM + 1)'(product_acc[unit]);
      if (TERMS < 4)
        total = total + (P_SUM + 1)'(product_acc[unit + ((TERMS < 4) ? 1 : 0)]);
      if (valid_pipe[last + 9])
        tap[12*f +: 12] <= sat12(64'(total >>> 18));
    end
  end

  assign out_valid = valid_pipe[PIPE-1];
  assign out_tag   = tag_pipe[PIPE-1];
  assign out_tap   = tap;

  // --------------------------------------------------------------------------
  // Shadow turn
  // --------------------------------------------------------------------------

  // Steps R3 to R5 run on two units of their own. The load cycle takes the
  // half angle of the turn, and the new shadow is written
  // KALMAN_LATENCY_X + 11 cycles later, which is the last cycle before a bin
  // 0 that entered the partition in the cycle after model_valid copies it.
  // A later write would miss that bin 0 and an earlier one would reach a
  // bin 0 in the cycle of model_valid, whose model is late. The turn waits
  // WAIT cycles after the load to line up with the engine's x result.
  //   T0-T1   squares of the half angle     T3      u
  //   T4      u^2                           T6      c and sf
  //   T7-T8   sine products                 T9-T10  half turn of the step
  //   T11-T18 cp(ht(u), Qs)                 T16/20  m
  //   T21-T22 squares of m                  T24     Newton factor
  //   T25-T26 scaled m                      T27     fields 0 and 2 held
  //   T28     new shadow
  localparam int TURN = 29;
  localparam int WAIT = srt_pkg::KALMAN_LATENCY_X - 17;

  logic [WAIT-1:0] turn_wait;
  logic [TURN-1:1] turn_q;
  logic [TURN-1:0] turn;

  assign turn = {turn_q, turn_wait[WAIT-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_wait <= '0;
      turn_q    <= '0;
    end else begin
      turn_wait <= {turn_wait[WAIT-2:0], turn_load};
      turn_q    <= turn[TURN-2:0];
    end
  end

  logic                    turn_valid      [2];
  logic                    turn_accumulate [2];
  logic                    turn_subtract   [2];
  logic [T_SUM-1:0]        turn_offset     [2];
  logic signed [18:0]      turn_a          [2];
  logic signed [18:0]      turn_b          [2];
  logic signed [T_SUM-1:0] turn_acc        [2];

  for (genvar m = 0; m < 2; m++) begin : g_turn
    srt_mac #(
      .A_WIDTH   (19),
      .B_WIDTH   (19),
      .SUM_WIDTH (T_SUM)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (turn_valid[m]),
      .in_accumulate (turn_accumulate[m]),
      .in_subtract   (turn_subtract[m]),
      .in_offset     (turn_offset[m]),
      .in_a          (turn_a[m]),
      .in_b          (turn_b[m]),
      .product_sum   (),
      .product_carry (),
      .acc           (turn_acc[m])
    );
  end

  // Series of the half turn
  logic        [17:0]      turn_angle;
  logic        [17:0]      turn_sine_term;
  logic        [21:0]      turn_angle_sq;
  logic signed [19:0]      turn_cosine;
  logic signed [18:0]      turn_sine_factor;
  logic signed [15:0]      turn_half [4];
  logic signed [15:0]      step_half [3];
  logic signed [18:0]      turn_m    [4];
  logic signed [18:0]      turn_newton;

  // The half angle of the step waits in the sine fields of the half turn,
  // which are written only after its last read in T8
  assign step_half[0] = turn_half[1];
  assign step_half[1] = turn_half[3];
  assign step_half[2] = turn_half[2];

  assign turn_angle_sq = turn_acc[0][35:14];

  // The series sums as in the bin stages, each reduced to two rows and
  // one prefix add
  row_t turn_angle_total;
  row_t turn_sine_total;
  row_t turn_cosine_total;
  row_t turn_factor_total;
  row_t newton;

  always_comb begin
    row_t             terms [8];
    logic [2*ROW-1:0] rows;
    turn_angle_total = srt_pkg::fast_add(ROW'(turn_acc[0]), ROW'(turn_acc[1]), 1'b0);

    terms = '{default: '0};
    for (int i = 0; i < 6; i++)
      terms[i] = ROW'(turn_angle) << (2 * i + 1);
    terms[6]        = ROW'(turn_angle);
    rows            = compress(terms, 7);
    turn_sine_total = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);

    terms = '{default: '0};
    for (int i = 0; i < 5; i++)
      terms[i] = ROW'(turn_angle_sq) << (2 * i + 1);
    terms[5]          = ROW'(turn_angle_sq);
    terms[6]          = ~ROW'(turn_angle >> 1) << 14;
    terms[7]          = ROW'(16385) << 14;
    rows              = compress(terms, 8);
    turn_cosine_total = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);

    terms = '{default: '0};
    terms[0]          = ROW'(turn_angle_sq) << 7;
    terms[1]          = ROW'(turn_angle_sq) << 3;
    terms[2]          = ROW'(turn_angle_sq);
    terms[3]          = ~ROW'(turn_sine_term) << 14;
    terms[4]          = ROW'(16385) << 14;
    rows              = compress(terms, 5);
    turn_factor_total = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);

    // 3 2^28 - nq, with each accumulator complemented and its 1 in the
    // constant
    terms    = '{default: '0};
    terms[0] = ~ROW'(turn_acc[0]);
    terms[1] = ~ROW'(turn_acc[1]);
    terms[2] = (ROW'(3) << 28) + ROW'(2);
    rows     = compress(terms, 3);
    newton   = srt_pkg::fast_add(rows[ROW-1:0], rows[2*ROW-1:ROW], 1'b0);
  end

  always_ff @(posedge clk) begin
    if (turn[3])
      turn_angle <= turn_angle_total[31:14];
    if (turn[4])
      turn_sine_term <= 18'(turn_sine_total[29:14]);
    if (turn[6]) begin
      turn_cosine      <= turn_cosine_total[33:14];
      turn_sine_factor <= turn_factor_total[32:14];
    end
    if (turn_load) begin
      turn_half[1] <= turn_step[15:0];
      turn_half[3] <= turn_step[31:16];
      turn_half[2] <= turn_step[47:32];
    end
    if (turn[9]) begin
      turn_half[0] <= sat16(64'(turn_cosine));
      turn_half[1] <= sat16(-64'(turn_acc[0] >>> 14));
      turn_half[3] <= sat16(-64'(turn_acc[1] >>> 14));
    end
    if (turn[10])
      turn_half[2] <= sat16(64'(turn_acc[0] >>> 14));
    if (turn[16]) begin
      turn_m[0] <= 19'(turn_acc[0] >>> 14);
      turn_m[2] <= 19'(turn_acc[1] >>> 14);
    end
    if (turn[20]) begin
      turn_m[1] <= 19'(turn_acc[0] >>> 14);
      turn_m[3] <= 19'(turn_acc[1] >>> 14);
    end
    if (turn[24])
      turn_newton <= newton[33:15];
    if (turn[27]) begin
      turn_m[0] <= 19'(sat16(64'(turn_acc[0] >>> 14)));
      turn_m[2] <= 19'(sat16(64'(turn_acc[1] >>> 14)));
    end
  end

  // Operands
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      turn_valid[m]      = 1'b0;
      turn_accumulate[m] = 1'b0;
      turn_subtract[m]   = 1'b0;
      turn_offset[m]     = '0;
      turn_a[m]          = '0;
      turn_b[m]          = '0;
      for (int s = 0; s < 8; s++) begin
        int p;
        p = 8 * m + s;
        if (turn[11+s]) begin
          turn_valid[m]      = 1'b1;
          turn_accumulate[m] = (p % 4 != 0);
          turn_subtract[m]   = NEGATIVE[p];
          turn_offset[m]     = (p % 4 == 0) ? T_SUM'(1 << 13) : '0;
          turn_a[m]          = 19'(turn_half[HALF_INDEX[p]]);
          turn_b[m]          = 19'(shadow[REF_INDEX[p]]);
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (turn[21+s]) begin
          turn_valid[m]      = 1'b1;
          turn_accumulate[m] = (s != 0);
          turn_a[m]          = turn_m[2*m+s];
          turn_b[m]          = turn_m[2*m+s];
        end
        if (turn[25+s]) begin
          turn_valid[m]  = 1'b1;
          turn_offset[m] = T_SUM'(1 << 13);
          turn_a[m]      = turn_m[2*m+s];
          turn_b[m]      = turn_newton;
        end
      end
    end
    if (turn[0] || turn[1]) begin
      turn_valid[0]      = 1'b1;
      turn_accumulate[0] = turn[1];
      turn_a[0]          = 19'(step_half[turn[1] ? 2 : 0]);
      turn_b[0]          = 19'(step_half[turn[1] ? 2 : 0]);
    end
    if (turn[0]) begin
      turn_valid[1] = 1'b1;
      turn_a[1]     = 19'(step_half[1]);
      turn_b[1]     = 19'(step_half[1]);
    end
    if (turn[4]) begin
      turn_valid[0] = 1'b1;
      turn_a[0]     = 19'($signed({1'b0, turn_angle}));
      turn_b[0]     = 19'($signed({1'b0, turn_angle}));
    end
    if (turn[7] || turn[8]) begin
      turn_valid[0] = 1'b1;
      turn_a[0]     = 19'(step_half[turn[8] ? 2 : 0]);
      turn_b[0]     = turn_sine_factor;
    end
    if (turn[7]) begin
      turn_valid[1] = 1'b1;
      turn_a[1]     = 19'(step_half[1]);
      turn_b[1]     = turn_sine_factor;
    end
  end

  // New shadow after one Newton step, all four fields in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '{16'sd16384, 16'sd0, 16'sd0, 16'sd0};
    end else if (turn[28]) begin
      shadow[0] <= turn_m[0][15:0];
      shadow[1] <= sat16(64'(turn_acc[0] >>> 14));
      shadow[2] <= turn_m[2][15:0];
      shadow[3] <= sat16(64'(turn_acc[1] >>> 14));
    end
  end

endmodule

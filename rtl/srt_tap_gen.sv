// ============================================================================
// srt_tap_gen.sv : butterfly taps from a rotation vector
// ============================================================================

module srt_tap_gen #(
  parameter int ENGINES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [62:0] in_x,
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

  typedef logic [ROW-1:0] row_t;

  function automatic logic [11:0] tap_limit(input logic signed [19:0] value);
    if (value > 20'sd2047)
      return 12'h7ff;
    if (value < -20'sd2048)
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

  logic [7:0] valid_pipe;
  logic [7:0] tag_pipe [8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[6:0], in_valid};
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < 8; s++)
      tag_pipe[s] <= tag_pipe[s-1];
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

  if (SHARED) begin : g_shared
    for (genvar k = 0; k < 3; k++) begin : g_mult
      logic signed [17:0] operand_a;
      logic signed [15:0] operand_b;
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

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_mult (
        .a         (operand_a),
        .b         (operand_b),
        .negate    (1'b0),
        .addend    ('0),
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
        .negate    (1'b0),
        .addend    ('0),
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
    total   = WIDTH'(rows[ROW-1:0] + rows[2*ROW-1:ROW]);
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
    product      = angle_sum_4 + angle_carry_4;
    scaled       = term_sum_4 + term_carry_4;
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
    total       = rows[ROW-1:0] + rows[2*ROW-1:ROW];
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
    total    = rows[ROW-1:0] + rows[2*ROW-1:ROW];
    cosine_6 <= 20'($signed(total) >>> 14);
  end

  // --------------------------------------------------------------------------
  // Stage 7: cosine tap
  // --------------------------------------------------------------------------

  logic [11:0] cosine_tap_7;

  always_ff @(posedge clk) begin
    cosine_tap_7 <= tap_limit(20'(cosine_6 >>> 4));
  end

  // --------------------------------------------------------------------------
  // Stage 8: sine taps
  // --------------------------------------------------------------------------

  // -sn is formed as (16383 - p) >>> 14 from the complemented rows, so no
  // negation follows the carry chain.
  logic [47:0] tap_8;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] plus_2;
    logic [WIDTH-1:0] minus_0;
    logic [WIDTH-1:0] minus_1;
    plus_2  = sine_sum[2] + sine_carry[2];
    minus_0 = ~sine_sum[0] + ~sine_carry[0] + WIDTH'(16385);
    minus_1 = ~sine_sum[1] + ~sine_carry[1] + WIDTH'(16385);
    tap_8[11:0]  <= cosine_tap_7;
    tap_8[23:12] <= tap_limit(20'($signed(minus_0) >>> 18));
    tap_8[35:24] <= tap_limit(20'($signed(plus_2) >>> 18));
    tap_8[47:36] <= tap_limit(20'($signed(minus_1) >>> 18));
  end

  assign out_valid = valid_pipe[7];
  assign out_tag   = tag_pipe[7];
  assign out_tap   = tap_8;

endmodule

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

  // With bins at least four cycles apart, the three multipliers that square
  // the half angle in stage 1 form the sines in stage 4 of the same bin.
  localparam int SPACING = 8 / ENGINES;
  localparam bit SHARED  = (SPACING >= 4);
  localparam int WIDTH   = 34;

  function automatic logic [11:0] tap_limit(input logic signed [19:0] value);
    if (value > 20'sd2047)
      return 12'h7ff;
    if (value < -20'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Valid and tag
  // --------------------------------------------------------------------------

  logic [3:0] valid_pipe;
  logic [7:0] tag_pipe [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < 4; k++)
      tag_pipe[k] <= tag_pipe[k-1];
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  logic signed [15:0] half      [4][3];
  logic signed [17:0] sine_factor;
  logic        [WIDTH-1:0] square_sum   [3];
  logic        [WIDTH-1:0] square_carry [3];
  logic        [WIDTH-1:0] sine_sum     [3];
  logic        [WIDTH-1:0] sine_carry   [3];

  always_comb begin
    for (int k = 0; k < 3; k++)
      half[0][k] = in_x[21*k+5 +: 16];
  end

  for (genvar k = 0; k < 3; k++) begin : g_mult
    if (SHARED) begin : g_shared
      logic signed [17:0] operand_a;
      logic signed [15:0] operand_b;
      logic [WIDTH-1:0]   sum_row;
      logic [WIDTH-1:0]   carry_row;

      assign operand_a = valid_pipe[2] ? sine_factor : 18'(half[0][k]);
      assign operand_b = valid_pipe[2] ? half[3][k] : half[0][k];

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_mult (
        .a         (operand_a),
        .b         (operand_b),
        .negate    (1'b0),
        .addend    ('0),
        .sum_row   (sum_row),
        .carry_row (carry_row)
      );

      assign square_sum[k]   = sum_row;
      assign square_carry[k] = carry_row;
      assign sine_sum[k]     = sum_row;
      assign sine_carry[k]   = carry_row;
    end else begin : g_split
      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_square (
        .a         (18'(half[0][k])),
        .b         (half[0][k]),
        .negate    (1'b0),
        .addend    ('0),
        .sum_row   (square_sum[k]),
        .carry_row (square_carry[k])
      );

      srt_booth_mult #(
        .A_WIDTH (18),
        .B_WIDTH (16),
        .WIDTH   (WIDTH)
      ) u_sine (
        .a         (sine_factor),
        .b         (half[3][k]),
        .negate    (1'b0),
        .addend    ('0),
        .sum_row   (sine_sum[k]),
        .carry_row (sine_carry[k])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: squared angle
  // --------------------------------------------------------------------------

  logic [17:0] angle_1;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] total;
    total = square_sum[0] + square_carry[0] + square_sum[1] + square_carry[1]
          + square_sum[2] + square_carry[2];
    angle_1 <= total[31:14];
    for (int k = 0; k < 3; k++)
      half[1][k] <= half[0][k];
  end

  // --------------------------------------------------------------------------
  // Stage 2: second power and first-order terms
  // --------------------------------------------------------------------------

  logic [21:0] angle_sq_2;
  logic [16:0] angle_half_2;
  logic [15:0] sine_term_2;
  logic [37:0] square_row;
  logic [37:0] square_carry_row;

  srt_booth_mult #(
    .A_WIDTH (19),
    .B_WIDTH (19),
    .WIDTH   (38)
  ) u_angle_square (
    .a         ({1'b0, angle_1}),
    .b         ({1'b0, angle_1}),
    .negate    (1'b0),
    .addend    ('0),
    .sum_row   (square_row),
    .carry_row (square_carry_row)
  );

  // Constant products are written as shifted sums (2731 u, 683 u2, 137 u2)
  always_ff @(posedge clk) begin
    logic [37:0] product;
    logic [29:0] scaled;
    product      = square_row + square_carry_row;
    scaled       = (30'(angle_1) << 11) + (30'(angle_1) << 9) + (30'(angle_1) << 7)
                 + (30'(angle_1) << 5) + (30'(angle_1) << 3) + (30'(angle_1) << 1)
                 + 30'(angle_1);
    angle_sq_2   <= product[35:14];
    angle_half_2 <= angle_1[17:1];
    sine_term_2  <= scaled[29:14];
    for (int k = 0; k < 3; k++)
      half[2][k] <= half[1][k];
  end

  // --------------------------------------------------------------------------
  // Stage 3: cosine and sine factor
  // --------------------------------------------------------------------------

  logic signed [19:0] cosine_3;

  always_ff @(posedge clk) begin
    logic [31:0] cosine_term;
    logic [29:0] sine_square_term;
    cosine_term      = (32'(angle_sq_2) << 9) + (32'(angle_sq_2) << 7) + (32'(angle_sq_2) << 5)
                     + (32'(angle_sq_2) << 3) + (32'(angle_sq_2) << 1) + 32'(angle_sq_2);
    sine_square_term = (30'(angle_sq_2) << 7) + (30'(angle_sq_2) << 3) + 30'(angle_sq_2);
    cosine_3    <= 20'sd16384 - 20'(angle_half_2) + 20'(cosine_term[31:14]);
    sine_factor <= 18'sd16384 - 18'(sine_term_2) + 18'(sine_square_term[29:14]);
    for (int k = 0; k < 3; k++)
      half[3][k] <= half[2][k];
  end

  // --------------------------------------------------------------------------
  // Stage 4: sine and taps
  // --------------------------------------------------------------------------

  // -sn is formed as (16383 - p) >>> 14 from the complemented rows, so no
  // negation follows the carry chain.
  logic [47:0] tap_4;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0]   plus_2;
    logic [WIDTH-1:0]   minus_0;
    logic [WIDTH-1:0]   minus_1;
    plus_2  = sine_sum[2] + sine_carry[2];
    minus_0 = ~sine_sum[0] + ~sine_carry[0] + WIDTH'(16385);
    minus_1 = ~sine_sum[1] + ~sine_carry[1] + WIDTH'(16385);
    tap_4[11:0]  <= tap_limit(20'(cosine_3 >>> 4));
    tap_4[23:12] <= tap_limit(20'($signed(minus_0) >>> 18));
    tap_4[35:24] <= tap_limit(20'($signed(plus_2) >>> 18));
    tap_4[47:36] <= tap_limit(20'($signed(minus_1) >>> 18));
  end

  assign out_valid = valid_pipe[3];
  assign out_tag   = tag_pipe[3];
  assign out_tap   = tap_4;

endmodule

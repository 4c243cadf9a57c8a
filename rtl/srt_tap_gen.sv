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

  // The unit takes a new input every cycle, so ENGINES is not needed here.

  function automatic logic [11:0] tap_limit(input logic signed [31:0] value);
    if (value > 32'sd2047)
      return 12'h7ff;
    if (value < -32'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: squared angle
  // --------------------------------------------------------------------------

  logic signed [15:0] half_0 [3];
  logic signed [15:0] half_1 [3];
  logic        [17:0] angle_1;

  always_comb begin
    for (int k = 0; k < 3; k++)
      half_0[k] = in_x[21*k+5 +: 16];
  end

  // One sum of three squares, so that the partial products share one tree
  always_ff @(posedge clk) begin
    logic [32:0] total;
    total = 33'(half_0[0] * half_0[0]) + 33'(half_0[1] * half_0[1])
          + 33'(half_0[2] * half_0[2]);
    angle_1 <= total[31:14];
    for (int k = 0; k < 3; k++)
      half_1[k] <= half_0[k];
  end

  // --------------------------------------------------------------------------
  // Stage 2: second power and first-order terms
  // --------------------------------------------------------------------------

  logic signed [15:0] half_2 [3];
  logic        [21:0] angle_sq_2;
  logic        [16:0] angle_half_2;
  logic        [15:0] sine_term_2;

  always_ff @(posedge clk) begin
    logic [35:0] product;
    logic [29:0] scaled;
    product      = 36'(angle_1) * 36'(angle_1);
    scaled       = 30'(angle_1) * 30'd2731;
    angle_sq_2   <= product[35:14];
    angle_half_2 <= angle_1[17:1];
    sine_term_2  <= scaled[29:14];
    for (int k = 0; k < 3; k++)
      half_2[k] <= half_1[k];
  end

  // --------------------------------------------------------------------------
  // Stage 3: cosine and sine factor
  // --------------------------------------------------------------------------

  logic signed [15:0] half_3 [3];
  logic signed [19:0] cosine_3;
  logic signed [17:0] sine_factor_3;

  always_ff @(posedge clk) begin
    logic [31:0] cosine_term;
    logic [29:0] sine_square_term;
    cosine_term      = 32'(angle_sq_2) * 32'd683;
    sine_square_term = 30'(angle_sq_2) * 30'd137;
    cosine_3      <= 20'sd16384 - 20'(angle_half_2) + 20'(cosine_term[31:14]);
    sine_factor_3 <= 18'sd16384 - 18'(sine_term_2) + 18'(sine_square_term[29:14]);
    for (int k = 0; k < 3; k++)
      half_3[k] <= half_2[k];
  end

  // --------------------------------------------------------------------------
  // Stage 4: sine and taps
  // --------------------------------------------------------------------------

  logic [47:0] tap_4;
  logic [7:0]  tag_pipe [4];

  always_ff @(posedge clk) begin
    logic signed [19:0] sine [3];
    for (int k = 0; k < 3; k++)
      sine[k] = 20'((34'(half_3[k]) * 34'(sine_factor_3)) >>> 14);
    tap_4[11:0]  <= tap_limit(32'(cosine_3 >>> 4));
    tap_4[23:12] <= tap_limit(32'((-32'(sine[0])) >>> 4));
    tap_4[35:24] <= tap_limit(32'(sine[2] >>> 4));
    tap_4[47:36] <= tap_limit(32'((-32'(sine[1])) >>> 4));
  end

  // --------------------------------------------------------------------------
  // Valid and tag
  // --------------------------------------------------------------------------

  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < 4; k++)
      tag_pipe[k] <= tag_pipe[k-1];
  end

  assign out_valid = valid_pipe[3];
  assign out_tag   = tag_pipe[3];
  assign out_tap   = tap_4;

endmodule

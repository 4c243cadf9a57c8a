// ============================================================================
// srt_stokes_map.sv : Jones vectors to Stokes error and noise
// ============================================================================

module srt_stokes_map #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINES = 1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [79:0]  in_meas,
  input  logic [19:0]  rs,
  output logic         out_valid,
  output logic [62:0]  out_error,
  output logic [125:0] out_noise
);

  // Bins come at least two cycles apart for every ENGINES setting, so each
  // multiplier serves two stages of one bin: the Stokes vector in cycle 0
  // and the error in cycle 1, or w in cycle 2 and the diagonal of ra in
  // cycle 3.
  localparam int WIDTH = 23;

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

  // Jones components: yx, yy, ex, ey, real part first
  function automatic logic signed [9:0] component(input logic [79:0] meas, input int index);
    return meas[10*index +: 10];
  endfunction

  localparam int YX_RE = 0;
  localparam int YX_IM = 1;
  localparam int YY_RE = 2;
  localparam int YY_IM = 3;
  localparam int EX_RE = 4;
  localparam int EX_IM = 5;
  localparam int EY_RE = 6;
  localparam int EY_IM = 7;

  // Operands and signs of the twelve products. Units 0 to 7 form the Stokes
  // vector first, units 0 to 11 then form g0, g1 and g2 in groups of four.
  localparam int STOKES_A     [8]  = '{YX_RE, YX_IM, YY_RE, YY_IM, YX_RE, YX_IM, YX_RE, YX_IM};
  localparam int STOKES_B     [8]  = '{YX_RE, YX_IM, YY_RE, YY_IM, YY_RE, YY_IM, YY_IM, YY_RE};
  localparam bit STOKES_MINUS [8]  = '{0, 0, 1, 1, 0, 0, 0, 1};
  localparam int ERROR_A      [12] = '{YX_RE, YX_IM, YY_RE, YY_IM, YX_RE, YX_IM, YY_RE, YY_IM,
                                       YY_RE, YY_IM, YX_RE, YX_IM};
  localparam int ERROR_B      [12] = '{EX_IM, EX_RE, EY_IM, EY_RE, EY_IM, EY_RE, EX_IM, EX_RE,
                                       EX_RE, EX_IM, EY_RE, EY_IM};
  localparam bit ERROR_MINUS  [12] = '{0, 1, 1, 0, 0, 1, 0, 1, 0, 0, 1, 1};

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
  end

  // --------------------------------------------------------------------------
  // Cycles 0 and 1: Stokes vector, then error
  // --------------------------------------------------------------------------

  logic [79:0]       meas_r;
  logic [19:0]       rs_r;
  logic [WIDTH-1:0]  jones_sum   [12];
  logic [WIDTH-1:0]  jones_carry [12];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      meas_r <= in_meas;
      rs_r   <= rs;
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_jones
    logic signed [9:0] operand_a;
    logic signed [9:0] operand_b;
    logic              minus;

    if (k < 8) begin : g_shared
      assign operand_a = valid_pipe[0] ? component(meas_r, ERROR_A[k])
                                       : component(in_meas, STOKES_A[k]);
      assign operand_b = valid_pipe[0] ? component(meas_r, ERROR_B[k])
                                       : component(in_meas, STOKES_B[k]);
      assign minus     = valid_pipe[0] ? ERROR_MINUS[k] : STOKES_MINUS[k];
    end else begin : g_error
      assign operand_a = component(meas_r, ERROR_A[k]);
      assign operand_b = component(meas_r, ERROR_B[k]);
      assign minus     = ERROR_MINUS[k];
    end

    srt_booth_mult #(
      .A_WIDTH (10),
      .B_WIDTH (10),
      .WIDTH   (WIDTH)
    ) u_mult (
      .a         (operand_a),
      .b         (operand_b),
      .negate    (minus),
      .addend    ('0),
      .sum_row   (jones_sum[k]),
      .carry_row (jones_carry[k])
    );
  end

  // One carry-save level: {carry, sum} of three rows
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] carry;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, x ^ y ^ z};
  endfunction

  // The products are summed to carry-save pairs in their own cycle, and the
  // carry chains follow in the next: u0 = A, u1 = 2 B, u2 = 2 C in cycle 1,
  // g0 = A, g1 = B + C, g2 = D in cycle 2.
  logic [WIDTH-1:0] pair_sum   [4];
  logic [WIDTH-1:0] pair_carry [4];

  always_comb begin
    logic [2*WIDTH-1:0] level [6];
    level[0] = compress(jones_sum[0], jones_carry[0], jones_sum[1]);
    level[1] = compress(jones_carry[1], jones_sum[2], jones_carry[2]);
    level[2] = compress(level[0][WIDTH-1:0], level[0][2*WIDTH-1:WIDTH], level[1][WIDTH-1:0]);
    level[3] = compress(level[1][2*WIDTH-1:WIDTH], jones_sum[3], jones_carry[3]);
    level[4] = compress(level[2][WIDTH-1:0], level[2][2*WIDTH-1:WIDTH], level[3][WIDTH-1:0]);
    level[5] = compress(level[4][WIDTH-1:0], level[4][2*WIDTH-1:WIDTH], level[3][2*WIDTH-1:WIDTH]);
    {pair_carry[0], pair_sum[0]} = level[5];
    for (int p = 1; p < 3; p++) begin
      logic [2*WIDTH-1:0] first;
      first = compress(jones_sum[2*p+2], jones_carry[2*p+2], jones_sum[2*p+3]);
      {pair_carry[p], pair_sum[p]} = compress(first[WIDTH-1:0], first[2*WIDTH-1:WIDTH],
                                              jones_carry[2*p+3]);
    end
    level[0] = compress(jones_sum[8], jones_carry[8], jones_sum[9]);
    level[1] = compress(jones_carry[9], jones_sum[10], jones_carry[10]);
    level[2] = compress(level[0][WIDTH-1:0], level[0][2*WIDTH-1:WIDTH], level[1][WIDTH-1:0]);
    level[3] = compress(level[1][2*WIDTH-1:WIDTH], jones_sum[11], jones_carry[11]);
    level[4] = compress(level[2][WIDTH-1:0], level[2][2*WIDTH-1:WIDTH], level[3][WIDTH-1:0]);
    level[5] = compress(level[4][WIDTH-1:0], level[4][2*WIDTH-1:WIDTH], level[3][2*WIDTH-1:WIDTH]);
    {pair_carry[3], pair_sum[3]} = level[5];
  end

  logic [WIDTH-1:0]   pair_sum_r   [4];
  logic [WIDTH-1:0]   pair_carry_r [4];
  logic signed [11:0] unit_1       [3];
  logic signed [20:0] error_2      [3];

  always_ff @(posedge clk) begin
    pair_sum_r   <= pair_sum;
    pair_carry_r <= pair_carry;
  end

  always_ff @(posedge clk) begin
    logic signed [WIDTH-1:0] stokes [3];
    logic signed [WIDTH-1:0] gain   [3];
    stokes[0] = pair_sum_r[0] + pair_carry_r[0];
    stokes[1] = (pair_sum_r[1] + pair_carry_r[1]) << 1;
    stokes[2] = (pair_sum_r[2] + pair_carry_r[2]) << 1;
    gain[0]   = pair_sum_r[0] + pair_carry_r[0];
    gain[1]   = pair_sum_r[1] + pair_carry_r[1] + pair_sum_r[2] + pair_carry_r[2];
    gain[2]   = pair_sum_r[3] + pair_carry_r[3];
    for (int g = 0; g < 3; g++) begin
      unit_1[g]  <= 12'(saturate(64'(stokes[g] >>> 9), 12));
      error_2[g] <= 21'(saturate(64'(gain[g]) <<< 1, 21));
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 2 and 3: w, then ra
  // --------------------------------------------------------------------------

  logic signed [20:0] error_3  [3];
  logic signed [11:0] scaled_2 [3];
  logic signed [20:0] noise_3  [6];
  logic signed [24:0] noise_product [6];

  for (genvar k = 0; k < 3; k++) begin : g_scale
    logic signed [20:0] operand_a;
    logic signed [11:0] operand_b;
    logic [32:0]        sum_row;
    logic [32:0]        carry_row;
    logic [32:0]        product;

    assign operand_a = valid_pipe[2] ? 21'(scaled_2[k]) : $signed({1'b0, rs_r});
    assign operand_b = valid_pipe[2] ? scaled_2[k] : unit_1[k];

    srt_booth_mult #(
      .A_WIDTH (21),
      .B_WIDTH (12),
      .WIDTH   (33)
    ) u_mult (
      .a         (operand_a),
      .b         (operand_b),
      .negate    (1'b0),
      .addend    ('0),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    assign product          = sum_row + carry_row;
    assign noise_product[k] = 25'(product);

    always_ff @(posedge clk)
      scaled_2[k] <= 12'(saturate(64'($signed(product) >>> 19), 12));
  end

  for (genvar k = 3; k < 6; k++) begin : g_cross
    localparam int FIRST  = (k == 5) ? 1 : 0;
    localparam int SECOND = (k == 3) ? 1 : 2;

    logic [24:0] sum_row;
    logic [24:0] carry_row;

    srt_booth_mult #(
      .A_WIDTH (12),
      .B_WIDTH (12),
      .WIDTH   (25)
    ) u_mult (
      .a         (scaled_2[FIRST]),
      .b         (scaled_2[SECOND]),
      .negate    (1'b0),
      .addend    ('0),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    assign noise_product[k] = sum_row + carry_row;
  end

  always_ff @(posedge clk) begin
    error_3 <= error_2;
    for (int k = 0; k < 6; k++)
      noise_3[k] <= 21'(saturate(64'(noise_product[k]), 21));
  end

  assign out_valid = valid_pipe[3];
  assign out_error = {error_3[2], error_3[1], error_3[0]};
  assign out_noise = {noise_3[5], noise_3[4], noise_3[3], noise_3[2], noise_3[1], noise_3[0]};

endmodule

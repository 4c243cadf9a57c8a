// ============================================================================
// srt_kalman_gain_tree.sv : Booth product with a carry-save addend pair
// ============================================================================

module srt_kalman_gain_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  input  logic        [WIDTH-1:0]   addend_sum,
  input  logic        [WIDTH-1:0]   addend_carry,
  output logic        [WIDTH-1:0]   sum_row,
  output logic        [WIDTH-1:0]   carry_row
);

  // sum_row + carry_row equals +-a * b + addend_sum + addend_carry modulo
  // 2^WIDTH. The addend pair lets a unit add its own registered rows, so a
  // sum of products builds up over several cycles without a wider tree.

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 3;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      if (A_WIDTH + 2 * i < WIDTH)
        total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][WIDTH-1:0] partial;
  logic [DIGITS-1:0]          digit_negate;

  always_comb begin
    logic [B_WIDTH+1:0] extended;
    extended = {b[B_WIDTH-1], b, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]       window;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] digit_row;
      logic [WIDTH-1:0] placed;
      window          = extended[2*i +: 3];
      one             = window[1] ^ window[0];
      two             = (window == 3'b100) || (window == 3'b011);
      digit_negate[i] = window[2] ^ negate;
      magnitude       = '0;
      if (one)
        magnitude = {a[A_WIDTH-1], a};
      if (two)
        magnitude = {a, 1'b0};
      digit_row = magnitude ^ {(A_WIDTH + 1){digit_negate[i]}};
      placed    = WIDTH'({~digit_row[A_WIDTH], digit_row[A_WIDTH-1:0]}) << (2 * i);
      if (i > 0)
        placed[2*i-2] = digit_negate[i-1];
      partial[i] = placed;
    end
    partial[DIGITS]   = SIGN_CONSTANT + (WIDTH'(digit_negate[DIGITS-1]) << (2 * DIGITS - 2));
    partial[DIGITS+1] = addend_sum;
    partial[DIGITS+2] = addend_carry;
  end

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  srt_kalman_gain_csa #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_rows (
    .rows      (partial),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule

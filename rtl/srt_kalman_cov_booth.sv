// ============================================================================
// srt_kalman_cov_booth.sv : Booth product with several addend rows
// ============================================================================

module srt_kalman_cov_booth #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 18,
  parameter int WIDTH   = A_WIDTH + B_WIDTH,
  parameter int ADDENDS = 2
) (
  input  logic signed [A_WIDTH-1:0]             a,
  input  logic signed [B_WIDTH-1:0]             b,
  input  logic                                  negate,
  input  logic        [ADDENDS-1:0][WIDTH-1:0]  addend,
  output logic        [WIDTH-1:0]               sum_row,
  output logic        [WIDTH-1:0]               carry_row
);

  // Same recoding and tree as srt_booth_mult, with ADDENDS rows beside the
  // digits. Up to sixteen digits, the sign row and two addends make at most
  // 19 rows, which reduce in six levels.

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 1 + ADDENDS;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = level_count();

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

  logic [WIDTH-1:0]  partial [ROWS];
  logic [WIDTH-1:0]  tree    [LEVELS+1][ROWS] /* verilator split_var */;
  logic [DIGITS-1:0] digit_negate;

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
      window    = extended[2*i +: 3];
      one       = window[1] ^ window[0];
      two       = (window == 3'b100) || (window == 3'b011);
      digit_negate[i] = window[2] ^ negate;
      magnitude = '0;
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
    partial[DIGITS] = SIGN_CONSTANT + (WIDTH'(digit_negate[DIGITS-1]) << (2 * DIGITS - 2));
    for (int r = 0; r < ADDENDS; r++)
      partial[DIGITS+1+r] = addend[r];
  end

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_start
    assign tree[0][r] = partial[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x                = tree[l][3*g];
      assign y                = tree[l][3*g+1];
      assign z                = tree[l][3*g+2];
      assign tree[l+1][2*g]   = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      if (r < COUNT) begin : g_used
        assign tree[l+1][r-GROUPS] = tree[l][r];
      end else begin : g_unused
        assign tree[l+1][r-GROUPS] = '0;
      end
    end

    for (genvar r = ROWS - GROUPS; r < ROWS; r++) begin : g_spare
      assign tree[l+1][r] = '0;
    end
  end

  assign sum_row   = tree[LEVELS][0];
  assign carry_row = tree[LEVELS][1];

endmodule

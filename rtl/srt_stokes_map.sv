// ============================================================================
// srt_stokes_map.sv : Jones vectors to Stokes error and w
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
  output logic [35:0]  out_w
);

  // The engines take the results from the dispatch delay line 4 cycles
  // after in_valid, so the latency must stay at 4. Bins come at least two
  // cycles apart for every ENGINES setting, so the Jones multipliers form
  // the Stokes vector in cycle 0 and the error products in cycle 1, and the
  // product rs * u may take cycles 2 and 3.
  //
  // The products are built here from Booth rows instead of srt_booth_mult.
  // Synthesis keeps every module as its own hierarchy, and a carry chain
  // placed after that module is mapped without the multiplier's delay and
  // comes out as a slow ripple adder.

  // Rows are as wide as rs * u plus its rounding. Bit i of a carry-save
  // level depends on bits i and i - 1 only, so the Jones products, which keep
  // WIDTH bits, lose the upper bits in synthesis.
  localparam int ROW    = 42;
  localparam int WIDTH  = 23;
  localparam int DIGITS = 7;
  localparam int ROUND  = 28;

  typedef logic [ROW-1:0] row_t;

  typedef struct packed {
    logic minus;
    logic two;
    logic one;
  } booth_t;

  typedef struct packed {
    logic       minus;
    logic [3:0] pick;
  } octal_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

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

  // Radix-4 digits, all negated by negate
  function automatic booth_t [5:0] booth_digits(input logic [11:0] value, input logic negate);
    logic [12:0]  extended;
    booth_t [5:0] digits;
    extended = {value, 1'b0};
    for (int i = 0; i < 6; i++) begin
      logic [2:0] window;
      window          = extended[2*i +: 3];
      digits[i].one   = window[1] ^ window[0];
      digits[i].two   = (window == 3'b100) || (window == 3'b011);
      digits[i].minus = window[2] ^ negate;
    end
    return digits;
  endfunction

  // Rows of a times the first count digits. The +1 of a negative digit is
  // placed in the free low bits of the next row, and that of the last digit
  // in row count.
  function automatic row_t [6:0] booth_rows(input logic signed [11:0] a,
                                            input booth_t [5:0] digits, input int count);
    row_t [6:0] rows;
    rows = '0;
    for (int i = 0; i < count; i++) begin
      row_t size;
      size = '0;
      if (digits[i].one)
        size = ROW'(a);
      if (digits[i].two)
        size = ROW'(a) << 1;
      rows[i]        = rows[i] | ((size ^ {ROW{digits[i].minus}}) << (2 * i));
      rows[i+1][2*i] = digits[i].minus;
    end
    return rows;
  endfunction

  // Radix-8 digits of a 21-bit value, magnitude one-hot
  function automatic octal_t [DIGITS-1:0] octal_digits(input logic [3*DIGITS-1:0] value);
    logic [3*DIGITS:0]   extended;
    octal_t [DIGITS-1:0] digits;
    extended = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [3:0] window;
      window          = extended[3*i +: 4];
      digits[i].minus = window[3] & ~(&window[2:0]);
      case (window)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: digits[i].pick = 4'b0001;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: digits[i].pick = 4'b0010;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: digits[i].pick = 4'b0100;
        4'b0111, 4'b1000:                   digits[i].pick = 4'b1000;
        default:                            digits[i].pick = 4'b0000;
      endcase
    end
    return digits;
  endfunction

  // Carry-save reduction to two rows
  function automatic row_t [1:0] reduce(input row_t rows [12], input int count);
    row_t level [12];
    int   remaining;
    level     = rows;
    remaining = count;
    while (remaining > 2) begin
      row_t next [12];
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
  // Operands
  // --------------------------------------------------------------------------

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

  // Products 0 to 7 form the Stokes vector in cycle 0, and products 0 to
  // 11 form g0, g1 and g2 in cycle 1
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
  // Cycles 0 and 1: Jones products
  // --------------------------------------------------------------------------

  logic [79:0] meas_r;
  logic [19:0] rs_r;
  logic [21:0] rs_triple_r;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      meas_r      <= in_meas;
      rs_r        <= rs;
      rs_triple_r <= 22'(rs) + (22'(rs) << 1);
    end
  end

  row_t [6:0] jones_rows [12];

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

    assign jones_rows[k] = booth_rows(12'(operand_a), booth_digits(12'(operand_b), minus), 5);
  end

  // Pair p holds products 2p and 2p + 1 in carry-save form. The last two
  // levels of a four-product sum are left to the next cycle.
  logic [WIDTH-1:0] pair_r [6][2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      row_t       rows [12];
      row_t [1:0] reduced;
      for (int r = 0; r < 6; r++) begin
        rows[r]   = jones_rows[2*p][r];
        rows[6+r] = jones_rows[2*p+1][r];
      end
      reduced      = reduce(rows, 12);
      pair_r[p][0] <= reduced[0][WIDTH-1:0];
      pair_r[p][1] <= reduced[1][WIDTH-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: u as radix-8 digits
  // --------------------------------------------------------------------------

  // Cycle 1 completes u0 = P0 + P1, u1 / 2 = P2 and u2 / 2 = P3, and cycle 2
  // g0 = P0 + P1, g1 = P2 + P3 and g2 = P4 + P5
  function automatic logic signed [WIDTH-1:0] pair_sum(input logic [WIDTH-1:0] first [2],
                                                       input logic [WIDTH-1:0] second [2]);
    row_t       rows [12];
    row_t [1:0] reduced;
    rows    = '{default: '0};
    rows[0] = ROW'(first[0]);
    rows[1] = ROW'(first[1]);
    rows[2] = ROW'(second[0]);
    rows[3] = ROW'(second[1]);
    reduced = reduce(rows, 4);
    return WIDTH'(reduced[0] + reduced[1]);
  endfunction

  octal_t [DIGITS-1:0] unit_digits_1 [3];

  // u1 and u2 are even and reach 2^20, so their halves are recoded and the
  // factor 2 goes into the row placement of cycle 2
  always_ff @(posedge clk) begin
    logic signed [WIDTH-1:0] stokes [3];
    stokes[0] = pair_sum(pair_r[0], pair_r[1]);
    stokes[1] = pair_r[2][0] + pair_r[2][1];
    stokes[2] = pair_r[3][0] + pair_r[3][1];
    for (int g = 0; g < 3; g++)
      unit_digits_1[g] <= octal_digits(stokes[g][3*DIGITS-1:0]);
  end

  // --------------------------------------------------------------------------
  // Cycle 2: rs * u in carry-save form, and g
  // --------------------------------------------------------------------------

  // The low ROUND bits of the two rows are kept only as their carry
  localparam int HIGH = ROW - ROUND;

  logic [HIGH-1:0]    product_sum_2   [3];
  logic [HIGH-1:0]    product_carry_2 [3];
  logic               product_low_2   [3];
  logic signed [21:0] gain_2          [3];

  for (genvar k = 0; k < 3; k++) begin : g_scale
    localparam int PLACE = (k == 0) ? 0 : 1;

    row_t [1:0]        pair;
    srt_pkg::sum_row_t low_total;

    always_comb begin
      row_t rows [12];
      rows = '{default: '0};
      for (int i = 0; i < DIGITS; i++) begin
        octal_t      digit;
        logic [22:0] size;
        digit = unit_digits_1[k][i];
        size  = ({23{digit.pick[0]}} & 23'(rs_r))
              | ({23{digit.pick[1]}} & (23'(rs_r) << 1))
              | ({23{digit.pick[2]}} & 23'(rs_triple_r))
              | ({23{digit.pick[3]}} & (23'(rs_r) << 2));
        rows[i]                = rows[i] | (ROW'($signed(size ^ {23{digit.minus}})) << (3 * i + PLACE));
        rows[i+1][3*i + PLACE] = digit.minus;
      end
      rows[DIGITS][ROUND-1] = 1'b1;
      pair      = reduce(rows, DIGITS + 1);
      low_total = srt_pkg::fast_add(srt_pkg::sum_row_t'(pair[0][ROUND-1:0]),
                                    srt_pkg::sum_row_t'(pair[1][ROUND-1:0]), 1'b0);
    end

    always_ff @(posedge clk) begin
      product_sum_2[k]   <= pair[0][ROW-1:ROUND];
      product_carry_2[k] <= pair[1][ROW-1:ROUND];
      product_low_2[k]   <= low_total[ROUND];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      gain_2[g] <= 22'(pair_sum(pair_r[2*g], pair_r[2*g+1]));
  end

  // --------------------------------------------------------------------------
  // Cycle 3: w and e
  // --------------------------------------------------------------------------

  logic signed [11:0] w_3     [3];
  logic signed [20:0] error_3 [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic signed [HIGH-1:0] scaled;
      scaled = product_sum_2[k] + product_carry_2[k] + HIGH'(product_low_2[k]);
      w_3[k] <= 12'(saturate(64'(scaled), 12));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      error_3[g] <= 21'(saturate(64'(gain_2[g]) <<< 1, 21));
  end

  assign out_valid = valid_pipe[3];
  assign out_error = {error_3[2], error_3[1], error_3[0]};
  assign out_w     = {w_3[2], w_3[1], w_3[0]};

endmodule

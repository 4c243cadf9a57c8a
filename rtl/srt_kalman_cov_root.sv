// ============================================================================
// srt_kalman_cov_root.sv : one pivot of the factor, 1/sqrt and quotients
// ============================================================================

module srt_kalman_cov_root #(
  parameter int DIVIDES  = 3,
  parameter int SQUARES  = 0,
  parameter int DIAGONAL = 11
) (
  input  logic              clk,
  input  logic [17:0]       step,
  input  logic [71:0]       pivot,
  input  logic [1:0][71:0]  numerator,
  input  logic [2:0][71:0]  square_offset,
  output logic [2:0][39:0]  quotient,
  output logic [2:0][71:0]  square,
  input  logic [29:0]       md_in,
  input  logic [5:0]        half_length_in,
  input  logic              positive_in,
  input  logic [28:0]       seed,
  input  logic [29:0]       seed_square,
  output logic              newton_load,
  output logic              newton_negate,
  output logic [63:0]       newton_offset,
  output logic [32:0]       newton_a,
  output logic [30:0]       newton_b,
  input  logic [63:0]       newton_total,
  output logic              divide_load,
  output logic              divide_negate,
  output logic [71:0]       divide_offset,
  output logic [40:0]       divide_a,
  output logic [34:0]       divide_b,
  input  logic [71:0]       divide_total,
  input  logic [71:0]       divide_total_q
);

  // step[c] marks cycle c after the normalizer has taken the pivot d +
  // floor, which holds from cycle -1 to 3 with the numerators. The products
  // of the off-diagonal quotients, Q28 and limited to 35 bits, come first,
  // in cycles 11 and 12, and the last quotient is the diagonal, in cycle
  // DIAGONAL, rounded straight to the stored Q19 entry. Each quotient is
  // registered two cycles after its product. Square k, offset - q0 q0,
  // - q0 q1 or - q1 q1 of the first two quotients, takes cycle 14 + k in
  // the same unit.
  if (DIAGONAL > 14) begin : g_diagonal_step
    $error("srt_kalman_cov_root: the quotient shift lasts until cycle 16");
  end

  localparam int PIVOT      = 72;
  localparam int HALF       = 36;
  localparam int NUMERATOR  = 41;
  localparam int NEWTON     = 64;
  localparam int DIVIDE     = 72;
  localparam logic [71:0]       FLOOR        = 72'd1 << 24;
  localparam logic [NEWTON-1:0] THREE_HALVES = NEWTON'((64'd3 << 58) + (64'd1 << 28) - 64'd1);

  // sat(value, width), with the overflow found from the bits above the sign
  // rather than by a compare, so no carry chain follows a sum
  function automatic logic signed [79:0] limit(input logic signed [79:0] value,
                                               input int width);
    logic signed [79:0] top;
    top = value >>> (width - 1);
    if (top == '0 || top == '1)
      return value;
    return value[79] ? -(80'sd1 <<< (width - 1)) : (80'sd1 <<< (width - 1)) - 80'sd1;
  endfunction

  function automatic logic [20:0] stored_diagonal(input logic signed [79:0] value);
    logic signed [79:0] limited;
    limited = limit(value, 21);
    return limited[79] ? 21'd0 : 21'(limited);
  endfunction

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // md, h and the seeds come from srt_kalman_cov_norm in step 0. With h the
  // pivot length halved and rounded up, k = 2h - 30, the shift of the root
  // is 28 + h, pre = max(0, h - 5) and the quotient shift s = 28 + excess,
  // excess = min(h, 5).
  logic [29:0] md_r;
  logic [5:0]  half_length_r;
  logic        positive_r;
  logic [28:0] seed_r;
  logic [29:0] seed_square_r;
  logic [4:0]  pre;
  logic [2:0]  excess;

  assign pre    = (half_length_r > 6'd5) ? 5'(half_length_r - 6'd5) : 5'd0;
  assign excess = (half_length_r >= 6'd5) ? 3'd5 : half_length_r[2:0];

  always_ff @(posedge clk) begin
    if (step[0]) begin
      md_r          <= md_in;
      half_length_r <= half_length_in;
      positive_r    <= positive_in;
      seed_r        <= seed;
      seed_square_r <= seed_square;
    end
  end

  // --------------------------------------------------------------------------
  // Numerators
  // --------------------------------------------------------------------------

  // round_shift(v, pre) is formed as (v + 2^(pre - 1)) >> pre, the rounding
  // bit in cycle 1, the sum in cycles 2 (low half) and 3 (high half) and the
  // shift in cycle 8, the last cycle in which h still holds, so the result
  // lasts until cycle 16. The diagonal is d = pivot - floor, and 0 when
  // d < 0. The numerators are limited to 41 bits. With y2 > 2^27 and s <= 33,
  // a numerator of 2^40 - 1 or more gives a quotient of at least 2^34 and
  // one of -2^40 or less a quotient below -2^34, so the quotient limit below
  // gives the same entry either way, and a diagonal saturates its Q19 entry.
  // The products then stay within 2^70, and the sums of the divide MAC,
  // squares included, within 72 bits.
  logic [HALF:0]               low_sum         [DIVIDES];
  logic [PIVOT-HALF-1:0]       high_sum        [DIVIDES];
  logic [DIVIDES-1:0]          low_carry_r;
  logic [71:0]                 numerator_sum_r [DIVIDES];
  logic                        negative_r;
  logic signed [NUMERATOR-1:0] rounded_r       [DIVIDES];
  logic [71:0]                 rounding_bit_r;

  for (genvar i = 0; i < DIVIDES; i++) begin : g_numerator
    logic [71:0] value;
    logic [71:0] third;
    logic [71:0] first_sum;
    logic [71:0] first_carry;

    if (i == DIVIDES - 1) begin : g_diagonal
      assign value = pivot;
      assign third = ~FLOOR + 72'd1;
    end else begin : g_off_diagonal
      assign value = numerator[i];
      assign third = '0;
    end

    assign first_sum   = value ^ rounding_bit_r ^ third;
    assign first_carry = ((value & rounding_bit_r) | (value & third) | (rounding_bit_r & third)) << 1;

    srt_kalman_cov_add #(
      .WIDTH (HALF + 1)
    ) u_low (
      .a        ({1'b0, first_sum[HALF-1:0]}),
      .b        ({1'b0, first_carry[HALF-1:0]}),
      .carry_in (1'b0),
      .sum      (low_sum[i])
    );

    srt_kalman_cov_add #(
      .WIDTH (PIVOT - HALF)
    ) u_high (
      .a        (first_sum[PIVOT-1:HALF]),
      .b        (first_carry[PIVOT-1:HALF]),
      .carry_in (low_carry_r[i]),
      .sum      (high_sum[i])
    );
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      rounding_bit_r <= (pre != 5'd0) ? (72'd1 << (pre - 5'd1)) : 72'd0;
      negative_r     <= pivot[PIVOT-1] || (pivot[PIVOT-2:24] == '0);
    end
    if (step[2])
      for (int i = 0; i < DIVIDES; i++) begin
        numerator_sum_r[i][HALF-1:0] <= low_sum[i][HALF-1:0];
        low_carry_r[i]               <= low_sum[i][HALF];
      end
    if (step[3])
      for (int i = 0; i < DIVIDES; i++)
        numerator_sum_r[i][PIVOT-1:HALF] <= high_sum[i];
    if (step[8])
      for (int i = 0; i < DIVIDES; i++)
        if (i == DIVIDES - 1 && negative_r)
          rounded_r[i] <= '0;
        else
          rounded_r[i] <= NUMERATOR'(limit(80'($signed(numerator_sum_r[i]) >>> pre), NUMERATOR));
  end

  // --------------------------------------------------------------------------
  // Newton steps
  // --------------------------------------------------------------------------

  // Cycles 1-8: t0 = 3 2^30 - (md sq0 >> 28), y1 = y0 t0 >> 31,
  // sq1 = y1 y1 >> 28, t1 = 3 2^30 - (md sq1 >> 28). The subtraction rides
  // on a negated product with the offset 3 2^58 + 2^28 - 1, whose low part
  // turns the floor of md sq into the floor of the difference.
  logic signed [32:0] t_r;
  logic signed [30:0] y1_r;
  logic signed [31:0] square_1_r;

  // Operands are selected by AND-OR on the one-hot steps, one level ahead
  // of the Booth recoding. Every MAC request is zero outside its steps, so
  // pivots of different bins can share a MAC by ORing their requests.
  always_comb begin
    newton_load   = step[1] || step[3] || step[5] || step[7];
    newton_negate = step[1] || step[7];
    newton_a      = ({33{step[1]}} & 33'(seed_square_r)) | ({33{step[3]}} & t_r)
                    | ({33{step[5]}} & 33'(y1_r)) | ({33{step[7]}} & 33'(square_1_r));
    newton_b      = ({31{step[1] || step[7]}} & 31'(md_r)) | ({31{step[3]}} & 31'(seed_r))
                    | ({31{step[5]}} & y1_r);
    newton_offset = {NEWTON{newton_negate}} & THREE_HALVES;
  end

  always_ff @(posedge clk) begin
    if (step[2] || step[8])
      t_r <= newton_total[60:28];
    if (step[4])
      y1_r <= newton_total[61:31];
    if (step[6])
      square_1_r <= newton_total[59:28];
  end

  // --------------------------------------------------------------------------
  // Last step and quotients
  // --------------------------------------------------------------------------

  // Cycle 9 forms y2 = y1 t1 >> 31, and the quotient of numerator n is
  // (n y2 + 2^(s-1)) >> s. The diagonal adds 2^(s+8), shifts by s + 9 and
  // is limited to [0, 2^20 - 1], which is the rounding to the stored Q19
  // entry taken in the same step. The sum of the rows is registered before
  // the shift and limit, as the three do not fit one cycle.
  function automatic int divide_step(input int i);
    return (i == DIVIDES - 1) ? DIAGONAL : 11 + i;
  endfunction

  function automatic int square_first(input int k);
    return (k == 2) ? 1 : 0;
  endfunction

  function automatic int square_second(input int k);
    return (k == 0) ? 0 : 1;
  endfunction

  logic [2:0]                  excess_b;
  logic [5:0]                  divide_shift;
  logic                        positive_b;
  logic signed [30:0]          y2_r;
  logic [39:0]                 quotient_r [3];
  logic [71:0]                 square_r   [3];

  always_ff @(posedge clk) begin
    if (step[8]) begin
      excess_b   <= excess;
      positive_b <= positive_r;
    end
    if (step[10])
      y2_r <= positive_b ? divide_total[61:31] : '0;
  end

  assign divide_shift = 6'd28 + 6'(excess_b);

  // One shifter serves every quotient, with 9 more for the diagonal. Bits
  // below 28 are never kept.
  logic [3:0]         result_shift;
  logic signed [79:0] shifted;

  assign result_shift = 4'(excess_b) + (step[DIAGONAL+2] ? 4'd9 : 4'd0);
  assign shifted      = 80'($signed(divide_total_q[DIVIDE-1:28])) >>> result_shift;

  always_comb begin
    logic [DIVIDE-1:0] rounding;
    logic [DIVIDE-1:0] stored_rounding;
    rounding        = DIVIDE'(1) << (divide_shift - 6'd1);
    stored_rounding = rounding | (DIVIDE'(1) << (divide_shift + 6'd8));
    divide_load     = step[9];
    divide_negate   = 1'b0;
    divide_offset   = '0;
    divide_a        = {NUMERATOR{step[9]}} & NUMERATOR'(t_r);
    divide_b        = {35{step[9]}} & 35'(y1_r);
    for (int i = 0; i < DIVIDES; i++) begin
      divide_load   = divide_load || step[divide_step(i)];
      divide_offset = divide_offset
                      | ({DIVIDE{step[divide_step(i)]}} & ((i == DIVIDES - 1) ? stored_rounding : rounding));
      divide_a      = divide_a | ({NUMERATOR{step[divide_step(i)]}} & rounded_r[i]);
      divide_b      = divide_b | ({35{step[divide_step(i)]}} & 35'(y2_r));
    end
    for (int k = 0; k < SQUARES; k++) begin
      divide_load   = divide_load || step[14+k];
      divide_negate = divide_negate || step[14+k];
      divide_offset = divide_offset | ({DIVIDE{step[14+k]}} & DIVIDE'($signed(square_offset[k])));
      divide_a      = divide_a
                      | ({NUMERATOR{step[14+k]}} & NUMERATOR'($signed(quotient_r[square_first(k)][34:0])));
      divide_b      = divide_b | ({35{step[14+k]}} & quotient_r[square_second(k)][34:0]);
    end
  end

  // A quotient of 2^34 or more is limited to 35 bits. Such an entry
  // saturates the stored factor either way, and its square is larger than
  // any P+ diagonal, so the next pivot is negative either way.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DIVIDES; i++)
      if (step[divide_step(i)+2]) begin
        if (i == DIVIDES - 1)
          quotient_r[i] <= 40'(stored_diagonal(shifted));
        else
          quotient_r[i] <= 40'(limit(shifted, 35));
      end
    for (int k = 0; k < SQUARES; k++)
      if (step[15+k])
        square_r[k] <= divide_total[71:0];
  end

  assign quotient = {quotient_r[2], quotient_r[1], quotient_r[0]};
  assign square   = {square_r[2], square_r[1], square_r[0]};

endmodule

// ============================================================================
// srt_kalman_cov_mac.sv : carry-save multiply-accumulate of the covariance
// ============================================================================

module srt_kalman_cov_mac #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32,
  parameter int WIDTH   = 64
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic                      negate,
  input  logic        [WIDTH-1:0]   offset,
  input  logic        [WIDTH-1:0]   second_offset,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum_row,
  output logic        [WIDTH-1:0]   carry_row,
  output logic        [WIDTH-1:0]   total,
  output logic        [WIDTH-1:0]   total_q
);

  // A load starts a sum at offset plus second_offset, and any other cycle
  // adds the product a b to the held rows. The rows take the tree in every
  // cycle without an enable: outside its products a MAC sees a = b = 0 and
  // negate = 0, whose product is exactly 0, so the rows keep their sum.
  // total is the prefix sum of the rows, read in the cycle after the last
  // product, and sum_row, carry_row the same value before the prefix add.
  // total_q is total one cycle later, for a reader with more logic behind
  // the sum than the cycle holds. A b of up to 32 bits takes one tree of at
  // most 19 rows, which still reduce in six levels. A wider b is split at
  // bit 17 into two Booth trees of at most nine digits, each keeping its own
  // two rows.
  localparam int SPLIT = 17;
  localparam int TREES = (B_WIDTH > 32) ? 2 : 1;

  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] low_sum_r;
  logic [WIDTH-1:0] low_carry_r;
  logic [WIDTH-1:0] high_sum_r;
  logic [WIDTH-1:0] high_carry_r;

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  if (TREES == 1) begin : g_single
    srt_kalman_cov_booth #(
      .A_WIDTH (A_WIDTH),
      .B_WIDTH (B_WIDTH),
      .WIDTH   (WIDTH),
      .ADDENDS (2)
    ) u_low (
      .a         (a),
      .b         (b),
      .negate    (negate),
      .addend    (load ? {second_offset, offset} : {low_carry_r, low_sum_r}),
      .sum_row   (low_sum),
      .carry_row (low_carry)
    );

    assign high_sum_r   = '0;
    assign high_carry_r = '0;
  end else begin : g_split
    localparam int HIGH_WIDTH = WIDTH - SPLIT;

    logic [HIGH_WIDTH-1:0] high_sum;
    logic [HIGH_WIDTH-1:0] high_carry;
    logic [HIGH_WIDTH-1:0] high_sum_q;
    logic [HIGH_WIDTH-1:0] high_carry_q;

    srt_kalman_cov_booth #(
      .A_WIDTH (A_WIDTH),
      .B_WIDTH (SPLIT + 1),
      .WIDTH   (WIDTH),
      .ADDENDS (2)
    ) u_low (
      .a         (a),
      .b         ({1'b0, b[SPLIT-1:0]}),
      .negate    (negate),
      .addend    (load ? {second_offset, offset} : {low_carry_r, low_sum_r}),
      .sum_row   (low_sum),
      .carry_row (low_carry)
    );

    srt_kalman_cov_booth #(
      .A_WIDTH (A_WIDTH),
      .B_WIDTH (B_WIDTH - SPLIT),
      .WIDTH   (HIGH_WIDTH),
      .ADDENDS (2)
    ) u_high (
      .a         (a),
      .b         (b[B_WIDTH-1:SPLIT]),
      .negate    (negate),
      .addend    (load ? {(2 * HIGH_WIDTH)'(0)} : {high_carry_q, high_sum_q}),
      .sum_row   (high_sum),
      .carry_row (high_carry)
    );

    always_ff @(posedge clk) begin
      high_sum_q   <= high_sum;
      high_carry_q <= high_carry;
    end

    assign high_sum_r   = {high_sum_q, SPLIT'(0)};
    assign high_carry_r = {high_carry_q, SPLIT'(0)};
  end

  always_ff @(posedge clk) begin
    low_sum_r   <= low_sum;
    low_carry_r <= low_carry;
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  assign first_sum    = low_sum_r ^ low_carry_r ^ high_sum_r;
  assign first_carry  = ((low_sum_r & low_carry_r) | (low_sum_r & high_sum_r)
                         | (low_carry_r & high_sum_r)) << 1;
  assign second_sum   = first_sum ^ first_carry ^ high_carry_r;
  assign second_carry = ((first_sum & first_carry) | (first_sum & high_carry_r)
                         | (first_carry & high_carry_r)) << 1;

  assign sum_row   = second_sum;
  assign carry_row = second_carry;

  srt_kalman_cov_add #(
    .WIDTH (WIDTH)
  ) u_sum (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk)
    total_q <= total;

endmodule

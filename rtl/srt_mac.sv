// ============================================================================
// srt_mac.sv : pipelined signed multiply-accumulate unit
// ============================================================================

module srt_mac #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int SUM_WIDTH = 34
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_accumulate,
  input  logic                        in_subtract,
  input  logic        [SUM_WIDTH-1:0] in_offset,
  input  logic signed [A_WIDTH-1:0]   in_a,
  input  logic signed [B_WIDTH-1:0]   in_b,
  output logic        [SUM_WIDTH-1:0] product_sum,
  output logic        [SUM_WIDTH-1:0] product_carry,
  output logic signed [SUM_WIDTH-1:0] acc
);

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  // The product is registered in carry-save form, so the carry chain is
  // left to the accumulating stage. The offset replaces the accumulator at
  // the start of a sum.
  logic [SUM_WIDTH-1:0] sum_row;
  logic [SUM_WIDTH-1:0] carry_row;
  logic [SUM_WIDTH-1:0] offset_q;
  logic                 valid_q;
  logic                 accumulate_q;

  srt_booth_mult #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (SUM_WIDTH)
  ) u_mult (
    .a         (in_a),
    .b         (in_b),
    .negate    (in_subtract),
    .addend    ('0),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  always_ff @(posedge clk) begin
    product_sum   <= sum_row;
    product_carry <= carry_row;
    accumulate_q  <= in_accumulate;
    offset_q      <= in_offset;
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (valid_q)
      acc <= (accumulate_q ? acc : offset_q) + product_sum + product_carry;
  end

endmodule

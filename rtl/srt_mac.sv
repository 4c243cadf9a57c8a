// ============================================================================
// srt_mac.sv : pipelined signed multiply-accumulate unit
// ============================================================================

module srt_mac #(
  parameter int A_WIDTH   = 26,
  parameter int B_WIDTH   = 23,
  parameter int SUM_WIDTH = A_WIDTH + B_WIDTH + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_accumulate,
  input  logic                        in_aux,
  input  logic signed [A_WIDTH-1:0]   in_a,
  input  logic signed [B_WIDTH-1:0]   in_b,
  output logic signed [SUM_WIDTH-1:0] acc,
  output logic signed [SUM_WIDTH-1:0] aux
);

  localparam int LOW_WIDTH  = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic signed [A_WIDTH-1:0] a_q;
  logic signed [B_WIDTH-1:0] b_q;
  logic                      valid_q;
  logic                      accumulate_q;
  logic                      aux_q;

  always_ff @(posedge clk) begin
    a_q          <= in_a;
    b_q          <= in_b;
    accumulate_q <= in_accumulate;
    aux_q        <= in_aux;
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The multiplier operand is split in two halves, so that each stage holds
  // about half of the partial-product tree.
  logic signed [A_WIDTH+LOW_WIDTH:0]    low_q;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_q;
  logic                                 valid_pp;
  logic                                 accumulate_pp;
  logic                                 aux_pp;

  always_ff @(posedge clk) begin
    low_q         <= a_q * $signed({1'b0, b_q[LOW_WIDTH-1:0]});
    high_q        <= a_q * $signed(b_q[B_WIDTH-1:LOW_WIDTH]);
    accumulate_pp <= accumulate_q;
    aux_pp        <= aux_q;
    if (!rst_n)
      valid_pp <= 1'b0;
    else
      valid_pp <= valid_q;
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] low_term;
  logic signed [SUM_WIDTH-1:0] high_term;
  logic signed [SUM_WIDTH-1:0] acc_term;
  logic signed [SUM_WIDTH-1:0] sum;

  assign low_term  = SUM_WIDTH'(low_q);
  assign high_term = SUM_WIDTH'(high_q);
  assign acc_term  = accumulate_pp ? acc : '0;
  assign sum       = acc_term + (high_term <<< LOW_WIDTH) + low_term;

  always_ff @(posedge clk) begin
    if (valid_pp && !aux_pp)
      acc <= sum;
    if (valid_pp && aux_pp)
      aux <= sum;
  end

endmodule

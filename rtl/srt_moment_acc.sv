// ============================================================================
// srt_moment_acc.sv : frequency moments of one carrier's block
// ============================================================================

module srt_moment_acc #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   carrier_id,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   in_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [62:0]  in_x,
  input  logic         in_first,
  input  logic         in_last,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         mom_valid,
  output logic         mom_complete,
  output logic [215:0] mom_data
);

  // The unit takes a new input every cycle, so ENGINES is not needed here.

  // --------------------------------------------------------------------------
  // Basis values of the bin
  // --------------------------------------------------------------------------

  // vq and p2q follow the bins by differences from bin 0 of the carrier,
  // where vq = 512 c - 2047 and p2q = 2^18 c^2 - 2096128 c + 2792108.
  logic signed [11:0] first_vq;
  logic signed [22:0] first_p2q;
  logic signed [11:0] next_vq;
  logic signed [22:0] next_p2q;
  logic signed [11:0] vq;
  logic signed [22:0] p2q;

  always_comb begin
    first_vq  = 12'(12'sd512 * $signed({1'b0, carrier_id}) - 12'sd2047);
    first_p2q = 23'(32'sd262144 * $signed({29'd0, carrier_id}) * $signed({29'd0, carrier_id})
                    - 32'sd2096128 * $signed({29'd0, carrier_id}) + 32'sd2792108);
    vq        = in_first ? first_vq : next_vq;
    p2q       = in_first ? first_p2q : next_p2q;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_vq  <= vq + 12'sd2;
      next_p2q <= p2q + 23'(4 * 25'(vq)) + 23'sd4;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // xm = (x + 2^7) >>> 8 is taken as floor(x / 2^8) plus bit 7. The floor
  // part is the Booth operand, and the bit adds vq or p2q as one more row.
  // The rounding constants enter the same rows.
  logic signed [12:0] floor_x  [3];
  logic        [2:0]  round_x;
  logic signed [14:0] linear_1    [3];
  logic signed [14:0] quadratic_1 [3];
  logic signed [12:0] floor_1     [3];
  logic        [2:0]  round_1;
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic               abort_1;

  for (genvar k = 0; k < 3; k++) begin : g_term
    logic [25:0] linear_sum;
    logic [25:0] linear_carry;
    logic [36:0] quadratic_sum;
    logic [36:0] quadratic_carry;
    logic [25:0] linear;
    logic [36:0] quadratic;

    assign floor_x[k] = in_x[21*k+8 +: 13];
    assign round_x[k] = in_x[21*k+7];

    srt_booth_mult #(
      .A_WIDTH  (12),
      .B_WIDTH  (13),
      .WIDTH    (26),
      .CONSTANT (26'd256)
    ) u_linear (
      .a         (vq),
      .b         (floor_x[k]),
      .negate    (1'b0),
      .addend    (round_x[k] ? 26'(vq) : 26'd0),
      .sum_row   (linear_sum),
      .carry_row (linear_carry)
    );

    srt_booth_mult #(
      .A_WIDTH  (23),
      .B_WIDTH  (13),
      .WIDTH    (37),
      .CONSTANT (37'd524288)
    ) u_quadratic (
      .a         (p2q),
      .b         (floor_x[k]),
      .negate    (1'b0),
      .addend    (round_x[k] ? 37'(p2q) : 37'd0),
      .sum_row   (quadratic_sum),
      .carry_row (quadratic_carry)
    );

    assign linear    = linear_sum + linear_carry;
    assign quadratic = quadratic_sum + quadratic_carry;

    always_ff @(posedge clk) begin
      linear_1[k]    <= 15'($signed(linear) >>> 9);
      quadratic_1[k] <= 15'($signed(quadratic) >>> 20);
      floor_1[k]     <= floor_x[k];
      round_1[k]     <= round_x[k];
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= in_first;
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1  <= 1'b0;
      abort_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      last_1  <= in_valid & in_last;
      abort_1 <= abort;
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic signed [23:0] sums [9];

  always_ff @(posedge clk) begin
    if (valid_1)
      for (int k = 0; k < 3; k++) begin
        sums[k]   <= (first_1 ? 24'sd0 : sums[k]) + (24'(floor_1[k]) <<< 2)
                   + {21'd0, round_1[k], 2'b00};
        sums[3+k] <= (first_1 ? 24'sd0 : sums[3+k]) + 24'(linear_1[k]);
        sums[6+k] <= (first_1 ? 24'sd0 : sums[6+k]) + 24'(quadratic_1[k]);
      end
    if (!rst_n) begin
      mom_valid    <= 1'b0;
      mom_complete <= 1'b0;
    end else begin
      mom_valid    <= last_1 | abort_1;
      mom_complete <= last_1;
    end
  end

  always_comb begin
    for (int m = 0; m < 9; m++)
      mom_data[24*m +: 24] = sums[m];
  end

endmodule

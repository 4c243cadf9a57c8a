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
  input  logic [7:0]   in_bin,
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

  // p2q of bin 0 for each carrier, vq0 = 512 c - 2047
  function automatic logic [8*23-1:0] first_p2q_table();
    logic [8*23-1:0] values;
    for (int c = 0; c < 8; c++) begin
      int vq0;
      vq0 = 512 * c - 2047;
      values[23*c +: 23] = 23'(vq0 * vq0 - 1398101);
    end
    return values;
  endfunction

  localparam logic [8*23-1:0] FIRST_P2Q = first_p2q_table();

  // --------------------------------------------------------------------------
  // Stage 1: operands of the bin
  // --------------------------------------------------------------------------

  // vq = 2n - 2047 is {carrier_id, in_bin, 1} - 2048, so it is wired from
  // the tag. p2q follows by differences from bin 0 of the carrier, and only
  // a select on in_first remains in front of this register.
  logic signed [11:0] vq_1;
  logic signed [22:0] p2q_1;
  logic signed [12:0] floor_1 [3];
  logic        [2:0]  round_1;
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic               abort_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      vq_1 <= {~carrier_id[2], carrier_id[1:0], in_bin, 1'b1};
      if (in_first)
        p2q_1 <= FIRST_P2Q[23*carrier_id +: 23];
      else
        p2q_1 <= p2q_1 + 23'(4 * 25'(vq_1)) + 23'sd4;
    end
    for (int k = 0; k < 3; k++) begin
      floor_1[k] <= in_x[21*k+8 +: 13];
      round_1[k] <= in_x[21*k+7];
    end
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
  // Stage 2: product rows
  // --------------------------------------------------------------------------

  // xm = (x + 2^7) >>> 8 is taken as floor(x / 2^8) plus bit 7. The floor
  // part is the Booth operand, and the bit adds vq or p2q as one more row.
  // The rounding constants enter the same rows.
  //
  // Only the row bits of each term are registered, with the carry from the
  // bits below, and stage 3 ends the carry chain. The carry into bit 20 is
  // kept as the generate and propagate of bits 10 to 19 and the carry out
  // of bits 0 to 9, so no 20-bit chain remains in this stage.
  logic        [14:0] linear_sum_2      [3];
  logic        [14:0] linear_carry_2    [3];
  logic        [14:0] quadratic_sum_2   [3];
  logic        [14:0] quadratic_carry_2 [3];
  logic        [2:0]  linear_low_2;
  logic        [2:0]  quadratic_low_2;
  logic        [2:0]  quadratic_generate_2;
  logic        [2:0]  quadratic_propagate_2;
  logic signed [12:0] floor_2 [3];
  logic        [2:0]  round_2;
  logic               valid_2;
  logic               first_2;
  logic               last_2;
  logic               abort_2;

  for (genvar k = 0; k < 3; k++) begin : g_term
    logic [23:0] linear_sum;
    logic [23:0] linear_carry;
    logic [34:0] quadratic_sum;
    logic [34:0] quadratic_carry;
    logic [9:0]  linear_low;
    logic [10:0] quadratic_low;
    logic [10:0] quadratic_middle;

    srt_booth_mult #(
      .A_WIDTH  (12),
      .B_WIDTH  (13),
      .WIDTH    (24),
      .CONSTANT (24'd256)
    ) u_linear (
      .a         (vq_1),
      .b         (floor_1[k]),
      .negate    (1'b0),
      .addend    (round_1[k] ? 24'(vq_1) : 24'd0),
      .sum_row   (linear_sum),
      .carry_row (linear_carry)
    );

    srt_booth_mult #(
      .A_WIDTH  (23),
      .B_WIDTH  (13),
      .WIDTH    (35),
      .CONSTANT (35'd524288)
    ) u_quadratic (
      .a         (p2q_1),
      .b         (floor_1[k]),
      .negate    (1'b0),
      .addend    (round_1[k] ? 35'(p2q_1) : 35'd0),
      .sum_row   (quadratic_sum),
      .carry_row (quadratic_carry)
    );

    assign linear_low    = 10'(linear_sum[8:0]) + 10'(linear_carry[8:0]);
    assign quadratic_low    = 11'(quadratic_sum[9:0]) + 11'(quadratic_carry[9:0]);
    assign quadratic_middle = 11'(quadratic_sum[19:10]) + 11'(quadratic_carry[19:10]);

    always_ff @(posedge clk) begin
      linear_sum_2[k]          <= linear_sum[23:9];
      linear_carry_2[k]        <= linear_carry[23:9];
      linear_low_2[k]          <= linear_low[9];
      quadratic_sum_2[k]       <= quadratic_sum[34:20];
      quadratic_carry_2[k]     <= quadratic_carry[34:20];
      quadratic_low_2[k]       <= quadratic_low[10];
      quadratic_generate_2[k]  <= quadratic_middle[10];
      quadratic_propagate_2[k] <= &(quadratic_sum[19:10] ^ quadratic_carry[19:10]);
      floor_2[k]               <= floor_1[k];
      round_2[k]               <= round_1[k];
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2  <= 1'b0;
      abort_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2  <= last_1;
      abort_2 <= abort_1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: sums
  // --------------------------------------------------------------------------

  logic signed [23:0] sums [9];

  always_ff @(posedge clk) begin
    if (valid_2)
      for (int k = 0; k < 3; k++) begin
        logic               carry_in;
        logic signed [14:0] linear;
        logic signed [14:0] quadratic;
        carry_in  = quadratic_generate_2[k] | (quadratic_propagate_2[k] & quadratic_low_2[k]);
        linear    = linear_sum_2[k] + linear_carry_2[k] + 15'(linear_low_2[k]);
        quadratic = quadratic_sum_2[k] + quadratic_carry_2[k] + 15'(carry_in);
        sums[k]   <= (first_2 ? 24'sd0 : sums[k]) + (24'(floor_2[k]) <<< 2)
                   + {21'd0, round_2[k], 2'b00};
        sums[3+k] <= (first_2 ? 24'sd0 : sums[3+k]) + 24'(linear);
        sums[6+k] <= (first_2 ? 24'sd0 : sums[6+k]) + 24'(quadratic);
      end
    if (!rst_n) begin
      mom_valid    <= 1'b0;
      mom_complete <= 1'b0;
    end else begin
      mom_valid    <= last_2 | abort_2;
      mom_complete <= last_2;
    end
  end

  always_comb begin
    for (int m = 0; m < 9; m++)
      mom_data[24*m +: 24] = sums[m];
  end

endmodule

// ============================================================================
// srt_model_eval.sv : predicted rotation of each bin by differences
// ============================================================================

module srt_model_eval #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [161:0] model,
  input  logic [2:0]   carrier_id,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   in_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         out_valid,
  output logic [62:0]  out_pred
);

  // A step reads r2 two cycles after its bin, so the model may change no
  // sooner than two cycles after the last bin of a block. Every ENGINES
  // setting keeps bins at least that far apart.

  // The value F = r0 2^22 + r1 vq 2^11 + r2 vq^2 steps exactly by
  // F += D, D += 8 r2 from bin to bin, since vq rises by 2. Bin 0 of carrier
  // c has vq = 512 c - 2047, so its start values only need r1 and r2 times
  // c and c^2.

  localparam int F_WIDTH = 44;
  localparam int D_WIDTH = 36;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic signed [17:0] r0 [3];
  logic signed [17:0] r1 [3];
  logic signed [17:0] r2 [3];
  logic        [5:0]  carrier_square;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      r0[k] = model[18*k +: 18];
      r1[k] = model[18*(3+k) +: 18];
      r2[k] = model[18*(6+k) +: 18];
    end
    carrier_square = 6'(carrier_id * carrier_id);
  end

  // --------------------------------------------------------------------------
  // Start values of a block
  // --------------------------------------------------------------------------

  logic [2:0] load_pipe;
  logic [2:0] step_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe <= '0;
      step_pipe <= '0;
    end else begin
      load_pipe <= {load_pipe[1:0], in_valid & load};
      step_pipe <= {step_pipe[1:0], in_valid & !load};
    end
  end

  logic signed [20:0] r1c_1   [3];
  logic signed [20:0] r2c_1   [3];
  logic signed [23:0] r2cc_1  [3];
  logic signed [F_WIDTH-1:0] start_a_2 [3];
  logic signed [F_WIDTH-1:0] start_b_2 [3];
  logic signed [D_WIDTH-1:0] delta_2   [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      r1c_1[k]  <= r1[k] * $signed({1'b0, carrier_id});
      r2c_1[k]  <= r2[k] * $signed({1'b0, carrier_id});
      r2cc_1[k] <= r2[k] * $signed({1'b0, carrier_square});
    end
  end

  // Terms are grouped by their lowest set bit to keep the adders narrow
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic signed [27:0] high;
      logic signed [33:0] low;
      logic signed [22:0] slope;
      high  = (28'(r0[k]) <<< 4) - (28'(r1[k]) <<< 4) + (28'(r2[k]) <<< 4)
            + (28'(r1c_1[k]) <<< 2) + 28'(r2cc_1[k]) - (28'(r2c_1[k]) <<< 3);
      low   = (34'(r1[k]) <<< 11) - (34'(r2[k]) <<< 12) + (34'(r2c_1[k]) <<< 10)
            + 34'(r2[k]);
      slope = (23'(r1[k]) <<< 1) + 23'(r2c_1[k]) - (23'(r2[k]) <<< 2);
      start_a_2[k] <= F_WIDTH'(high) <<< 18;
      start_b_2[k] <= F_WIDTH'(low);
      delta_2[k]   <= (D_WIDTH'(slope) <<< 11) + (D_WIDTH'(r2[k]) <<< 3);
    end
  end

  // --------------------------------------------------------------------------
  // Difference engine
  // --------------------------------------------------------------------------

  logic signed [F_WIDTH-1:0] value [3];
  logic signed [D_WIDTH-1:0] delta [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (load_pipe[1]) begin
        value[k] <= start_a_2[k] + start_b_2[k];
        delta[k] <= delta_2[k];
      end else if (step_pipe[1]) begin
        value[k] <= value[k] + F_WIDTH'(delta[k]);
        delta[k] <= delta[k] + (D_WIDTH'(r2[k]) <<< 3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic signed [20:0] pred [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic signed [F_WIDTH-1:0] shifted;
      shifted = value[k] >>> 19;
      if (shifted > F_WIDTH'(21'sh0fffff))
        pred[k] <= 21'sh0fffff;
      else if (shifted < -F_WIDTH'(22'sh100000))
        pred[k] <= 21'sh100000;
      else
        pred[k] <= shifted[20:0];
    end
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= load_pipe[2] | step_pipe[2];
  end

  assign out_pred = {pred[2], pred[1], pred[0]};

endmodule

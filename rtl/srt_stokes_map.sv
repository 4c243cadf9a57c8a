// ============================================================================
// srt_stokes_map.sv : Jones vectors to Stokes error and noise
// ============================================================================

module srt_stokes_map #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [79:0]  in_meas,
  input  logic [19:0]  rs,
  output logic         out_valid,
  output logic [62:0]  out_error,
  output logic [125:0] out_noise
);

  // The unit takes a new input every cycle, so ENGINES is not needed here.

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

  // --------------------------------------------------------------------------
  // Stage 1: products of the Jones components
  // --------------------------------------------------------------------------

  logic signed [9:0] yx_re;
  logic signed [9:0] yx_im;
  logic signed [9:0] yy_re;
  logic signed [9:0] yy_im;
  logic signed [9:0] ex_re;
  logic signed [9:0] ex_im;
  logic signed [9:0] ey_re;
  logic signed [9:0] ey_im;

  assign yx_re = in_meas[9:0];
  assign yx_im = in_meas[19:10];
  assign yy_re = in_meas[29:20];
  assign yy_im = in_meas[39:30];
  assign ex_re = in_meas[49:40];
  assign ex_im = in_meas[59:50];
  assign ey_re = in_meas[69:60];
  assign ey_im = in_meas[79:70];

  logic signed [20:0] p1_im;
  logic signed [20:0] p2_im;
  logic signed [20:0] p3_im;
  logic signed [20:0] p4_im;
  logic signed [20:0] p3_re;
  logic signed [20:0] p4_re;
  logic signed [21:0] stokes [3];
  logic        [19:0] rs_1;

  always_ff @(posedge clk) begin
    p1_im     <= 21'(yx_re * ex_im) - 21'(yx_im * ex_re);
    p2_im     <= 21'(yy_re * ey_im) - 21'(yy_im * ey_re);
    p3_im     <= 21'(yx_re * ey_im) - 21'(yx_im * ey_re);
    p4_im     <= 21'(yy_re * ex_im) - 21'(yy_im * ex_re);
    p3_re     <= 21'(yx_re * ey_re) + 21'(yx_im * ey_im);
    p4_re     <= 21'(yy_re * ex_re) + 21'(yy_im * ex_im);
    stokes[0] <= 22'(yx_re * yx_re) + 22'(yx_im * yx_im) - 22'(yy_re * yy_re)
               - 22'(yy_im * yy_im);
    stokes[1] <= (22'(yx_re * yy_re) + 22'(yx_im * yy_im)) <<< 1;
    stokes[2] <= (22'(yx_re * yy_im) - 22'(yx_im * yy_re)) <<< 1;
    rs_1      <= rs;
  end

  // --------------------------------------------------------------------------
  // Stage 2: error and scaled Stokes vector
  // --------------------------------------------------------------------------

  logic signed [20:0] error_2  [3];
  logic signed [13:0] reduced_2 [3];
  logic signed [34:0] scaled_2  [3];

  always_ff @(posedge clk) begin
    error_2[0] <= 21'(saturate((64'(p1_im) - 64'(p2_im)) <<< 1, 21));
    error_2[1] <= 21'(saturate((64'(p3_im) + 64'(p4_im)) <<< 1, 21));
    error_2[2] <= 21'(saturate((64'(p4_re) - 64'(p3_re)) <<< 1, 21));
    for (int k = 0; k < 3; k++) begin
      logic signed [13:0] reduced;
      reduced      = 14'(stokes[k] >>> 8);
      reduced_2[k] <= reduced;
      scaled_2[k]  <= reduced * $signed({1'b0, rs_1});
    end
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: noise along the Stokes vector
  // --------------------------------------------------------------------------

  // rs uh_i uh_j is taken as (rs uh_i) uh_j, with uh_j split in two halves
  logic signed [20:0] error_3 [3];
  logic signed [41:0] low_3   [6];
  logic signed [41:0] high_3  [6];
  logic signed [20:0] error_4 [3];
  logic signed [20:0] noise_4 [6];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      error_3[k] <= error_2[k];
    for (int k = 0; k < 6; k++) begin
      logic signed [34:0] scaled;
      logic signed [13:0] other;
      scaled    = scaled_2[(k < 3) ? k : (k < 5) ? 0 : 1];
      other     = reduced_2[(k < 3) ? k : (k == 3) ? 1 : 2];
      low_3[k]  <= scaled * $signed({1'b0, other[6:0]});
      high_3[k] <= scaled * $signed(other[13:7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      error_4[k] <= error_3[k];
    for (int k = 0; k < 6; k++) begin
      logic signed [48:0] product;
      product    = (49'(high_3[k]) <<< 7) + 49'(low_3[k]);
      noise_4[k] <= 21'(saturate(64'(product >>> 20), 21));
    end
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
  end

  assign out_valid = valid_pipe[3];
  assign out_error = {error_4[2], error_4[1], error_4[0]};
  assign out_noise = {noise_4[5], noise_4[4], noise_4[3], noise_4[2], noise_4[1], noise_4[0]};

endmodule

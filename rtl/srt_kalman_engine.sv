// ============================================================================
// srt_kalman_engine.sv : Kalman predict-update of one bin
// ============================================================================

module srt_kalman_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [62:0]  in_state_x,
  input  logic [125:0] in_state_l,
  input  logic [62:0]  in_error,
  input  logic [35:0]  in_w,
  input  logic [62:0]  in_pred,
  input  logic [62:0]  ref_step,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  output logic         x_valid,
  output logic [7:0]   x_tag,
  output logic [62:0]  x_new,
  output logic         p_valid,
  output logic [7:0]   p_tag,
  output logic [62:0]  p_x,
  output logic [125:0] p_new
);

  logic         gain_valid;
  logic [7:0]   gain_tag;
  logic [197:0] gain;
  logic [3:0]   gain_exponent;
  logic [125:0] gain_state_l;
  logic [35:0]  gain_w;
  logic [19:0]  gain_q;
  logic [19:0]  gain_r;
  logic [62:0]  gain_x;

  srt_kalman_gain u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_state_x (in_state_x),
    .in_state_l (in_state_l),
    .in_error   (in_error),
    .in_w       (in_w),
    .in_pred    (in_pred),
    .ref_step   (ref_step),
    .cfg_q      (cfg_q),
    .cfg_r      (cfg_r),
    .x_valid    (x_valid),
    .x_tag      (x_tag),
    .x_new      (x_new),
    .k_valid    (gain_valid),
    .k_tag      (gain_tag),
    .k_gain     (gain),
    .k_exponent (gain_exponent),
    .k_state_l  (gain_state_l),
    .k_w        (gain_w),
    .k_q        (gain_q),
    .k_r        (gain_r),
    .k_x        (gain_x)
  );

  srt_kalman_cov u_cov (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (gain_valid),
    .in_tag      (gain_tag),
    .in_gain     (gain),
    .in_exponent (gain_exponent),
    .in_state_l  (gain_state_l),
    .in_w        (gain_w),
    .in_q        (gain_q),
    .in_r        (gain_r),
    .in_x        (gain_x),
    .p_valid     (p_valid),
    .p_tag       (p_tag),
    .p_x         (p_x),
    .p_new       (p_new)
  );

endmodule

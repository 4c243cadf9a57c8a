// ============================================================================
// srt_model_bcast.sv : row distribution of model and settings
// ============================================================================

module srt_model_bcast (
  input  logic          clk,
  input  logic [3:0]    row_rst_n,
  input  logic          model_update,
  input  logic [161:0]  model,
  input  logic [95:0]   settings,
  output logic [7:0]    model_valid,
  output logic [1295:0] model_data,
  output logic [159:0]  cfg_q,
  output logic [159:0]  cfg_r,
  output logic [159:0]  cfg_rs,
  output logic [159:0]  cfg_p0,
  output logic [127:0]  cfg_kf_ctrl
);

  // ==========================================================================
  // Row repeaters
  // ==========================================================================

  // The four rows hold equal copies. Keep them, or synthesis merges them
  // into one register and the balanced distribution is lost. The settings
  // come straight from the committed registers at the center and have no
  // reset, because partitions take cfg_p0 as their core reset ends.
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic         row_model_valid;
    logic [161:0] row_model;
    logic [95:0]  row_settings;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!row_rst_n[r])
        row_model_valid <= 1'b0;
      else
        row_model_valid <= model_update;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      row_model    <= model;
      row_settings <= settings;
    end

    // West carrier r and east carrier r + 4
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int C = r + 4 * side;

      assign model_valid[C]              = row_model_valid;
      assign model_data[C*162 +: 162]    = row_model;
      assign cfg_q[C*20 +: 20]           = row_settings[0 +: 20];
      assign cfg_r[C*20 +: 20]           = row_settings[20 +: 20];
      assign cfg_rs[C*20 +: 20]          = row_settings[40 +: 20];
      assign cfg_p0[C*20 +: 20]          = row_settings[60 +: 20];
      assign cfg_kf_ctrl[C*16 +: 16]     = row_settings[80 +: 16];
    end
  end

endmodule

// ============================================================================
// srt_clock_reset.sv : AXI clock divider and reset distribution
// ============================================================================

module srt_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       axi_clk,
  output logic       axi_phase,
  output logic       axi_reset_n,
  output logic       core_rst_n,
  output logic [3:0] row_rst_n
);

  logic core_sync_n;
  logic divider_enable;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  srt_sync u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_sync_n)
  );

  // Center and row registers, so every partition sees the same edge. The
  // row copies are kept, or synthesis merges them into one.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    (* keep *)
    always_ff @(posedge clk) begin
      row_rst_n[r] <= core_rst_n;
    end
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  // The enable is high in the cycle before every axi_clk edge, so it doubles
  // as axi_phase. It is held low in core reset, which stops axi_clk.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      divider_enable <= 1'b0;
    else
      divider_enable <= !divider_enable;
  end

  srt_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = divider_enable;

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  srt_sync u_axi_sync (
    .clk     (axi_clk),
    .clear_n (axi_rst_n),
    .d       (1'b1),
    .q       (axi_reset_n)
  );

endmodule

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
  output logic       core_sync_n,
  output logic       core_rst_n,
  output logic [3:0] row_rst_n
);

  logic       axi_sync_n;
  logic [3:0] axi_sync_delay_n;
  logic       divider_enable;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Both reset ports are sampled like data, with no asynchronous clear,
  // because sign-off does not time a clear arc into the registers that
  // follow a synchronizer.
  srt_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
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
  // AXI reset
  // ==========================================================================

  srt_sync u_axi_sync (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  always_ff @(posedge clk) begin
    axi_sync_delay_n <= {axi_sync_delay_n[2:0], axi_sync_n};
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_sync_n;
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  // The enable is high in the cycle before every axi_clk edge, so it doubles
  // as axi_phase. The divider has no reset. Once axi_sync_n has been low for
  // five cycles the enable is held high and the gate passes every core edge,
  // which gives the divider a known value at power-up and the AXI registers
  // their reset before the release. By then axi_reset_n has fallen, the AXI
  // registers have taken their reset and one more divided edge has passed,
  // so no AXI register or output changes at an edge one core cycle before
  // another. The hold ends in the cycle that axi_sync_n rises, and
  // axi_reset_n rises at the last edge it passes.
  always_ff @(posedge clk) begin
    divider_enable <= !divider_enable || (!axi_sync_n && axi_sync_delay_n == 4'b0000);
  end

  srt_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = divider_enable;

endmodule

// ============================================================================
// ICGx1_ASAP7_75t_L.sv : simulation model of the ASAP7 clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  // An enable that is not exactly 1 gives no edge. A gate in silicon is
  // open or shut, and X pulses would clock the flops behind it on edges
  // that the power-up state need not give.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule

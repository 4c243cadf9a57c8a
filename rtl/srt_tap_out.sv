// ============================================================================
// srt_tap_out.sv : tap output register at the carrier port
// ============================================================================

module srt_tap_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [47:0] in_tap,
  output logic        tap_valid,
  output logic [7:0]  tap_bin,
  output logic [47:0] tap_data
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    tap_bin  <= in_tag;
    tap_data <= in_tap;
  end

endmodule

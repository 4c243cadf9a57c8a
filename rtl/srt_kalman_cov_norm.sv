// ============================================================================
// srt_kalman_cov_norm.sv : pivot normalization and 1/sqrt seed
// ============================================================================

module srt_kalman_cov_norm (
  input  logic        clk,
  input  logic [71:0] pivot,
  output logic [29:0] md,
  output logic [5:0]  half_length,
  output logic        positive,
  output logic [28:0] seed,
  output logic [29:0] seed_square
);

  // The pivot is md 2^(2h - 30), h its length halved and rounded up, with md
  // in [2^28, 2^30). The leading nonzero bit pair selects md through a
  // prefix OR over 36 pairs and a 36-way AND-OR select. md, h and the sign
  // are registered before the 8-input ROM, so every output belongs to the
  // pivot of the previous cycle.
  localparam int PAIRS = 36;

  logic [PAIRS:1] pair_nonzero;
  logic [PAIRS:1] leading;
  logic [29:0]    md_next;
  logic [5:0]     half_length_next;
  logic           positive_next;

  always_comb begin
    logic [103:0] extended;
    logic         higher;
    for (int h = 1; h <= PAIRS; h++)
      pair_nonzero[h] = (h == PAIRS) ? pivot[2*h-2] : (pivot[2*h-1] || pivot[2*h-2]);
    higher = 1'b0;
    for (int h = PAIRS; h >= 1; h--) begin
      leading[h] = pair_nonzero[h] && !higher;
      higher     = higher || pair_nonzero[h];
    end
    extended         = {2'd0, pivot[70:0], 31'd0};
    md_next          = '0;
    half_length_next = '0;
    for (int h = 1; h <= PAIRS; h++) begin
      md_next          = md_next | ({30{leading[h]}} & extended[2*h+1 +: 30]);
      half_length_next = half_length_next | ({6{leading[h]}} & 6'(h));
    end
    positive_next = !pivot[71] && higher;
  end

  always_ff @(posedge clk) begin
    md          <= md_next;
    half_length <= half_length_next;
    positive    <= positive_next;
  end

  srt_rsqrt_rom u_rom (
    .index  (md[29:22]),
    .seed   (seed),
    .square (seed_square)
  );

endmodule

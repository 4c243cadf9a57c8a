// ============================================================================
// srt_kalman_cov_delay.sv : value held across bins by staged copies
// ============================================================================

module srt_kalman_cov_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic                clk,
  input  logic [STAGES-1:0]   load,
  input  logic [WIDTH-1:0]    d,
  output logic [WIDTH-1:0]    q
);

  // Stage s copies stage s - 1 on load[s]. Bins are at least 8 cycles
  // apart, so loads 8 cycles apart pass a value on before the next bin
  // overwrites it.
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    if (load[0])
      stage[0] <= d;
    for (int s = 1; s < STAGES; s++)
      if (load[s])
        stage[s] <= stage[s-1];
  end

  assign q = stage[STAGES-1];

endmodule

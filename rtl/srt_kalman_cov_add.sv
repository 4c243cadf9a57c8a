// ============================================================================
// srt_kalman_cov_add.sv : prefix adder of any width
// ============================================================================

module srt_kalman_cov_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone tree: every node drives two, so the 64- to 77-bit sums of
  // the unit keep the depth of srt_pkg::fast_add without its fanout of up to
  // half the width.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  always_comb begin
    generate_bits[0]    = a & b;
    propagate_bits[0]   = half_sum;
    generate_bits[0][0] = generate_bits[0][0] | (half_sum[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      generate_bits[level+1]  = generate_bits[level];
      propagate_bits[level+1] = propagate_bits[level];
      for (int i = 0; i < WIDTH; i++)
        if (i >= (1 << level)) begin
          generate_bits[level+1][i]  = generate_bits[level][i]
                                       | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
          propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
        end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule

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

  localparam int LEVELS = $clog2(WIDTH);

  // Same prefix tree as srt_pkg::fast_add, which stops at 40 bits
  always_comb begin
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    half_sum         = a ^ b;
    generate_bits    = a & b;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[i]  = generate_bits[i]
                              | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
      end
    end
    sum = half_sum ^ {generate_bits[WIDTH-2:0], carry_in};
  end

endmodule

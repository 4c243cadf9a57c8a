// ============================================================================
// srt_pkg.sv : Kangri-SRT sizes and the shared prefix adder
// ============================================================================

package srt_pkg;

  // Engines per partition, set from trial synthesis
  localparam int ENGINES = 1;

  // Kalman engine latencies from a bin's in_valid: the x result, the gain
  // handed to the covariance unit, and the covariance unit itself
  localparam int KALMAN_LATENCY_X   = 24;
  localparam int KALMAN_LATENCY_K   = 34;
  localparam int KALMAN_LATENCY_COV = 71;

  // Shortest distance from the last accepted bin of a dropped block to a new
  // bin 0. That bin's row is written 5 + K + COV cycles after it is accepted
  // and bin 0 reads its row 1 cycle after its own acceptance, so 12 leaves 7
  // cycles of margin.
  localparam int RESTART_CYCLES = KALMAN_LATENCY_K + KALMAN_LATENCY_COV + 12;

  localparam int CARRIERS = 8;
  localparam int BINS     = 256;

  // Rows of the carry-save sums in the engine and the tap generator
  typedef logic [39:0] sum_row_t;

  // Prefix sum of two rows. A plain add is mapped as a ripple chain of one
  // majority gate a bit, about 36 ps a bit at SS.
  function automatic sum_row_t fast_add(input sum_row_t a, input sum_row_t b, input logic carry_in);
    sum_row_t generate_bits;
    sum_row_t propagate_bits;
    sum_row_t half_sum;
    sum_row_t carry;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; (1 << level) < 40; level++) begin
      for (int i = 0; i < 40; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[j]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[j];
        end
      end
    end
    carry = {generate_bits[38:0], carry_in};
    return half_sum ^ carry;
  endfunction

endpackage

// ============================================================================
// srt_pkg.sv : Kangri-SRT size parameters
// ============================================================================

package srt_pkg;

  // Engines per partition, set from trial synthesis
  localparam int ENGINES = 1;

  // Shortest distance from the last accepted bin to a new bin 0
  localparam int RESTART_CYCLES = 40;

  localparam int CARRIERS = 8;
  localparam int BINS     = 256;

endpackage

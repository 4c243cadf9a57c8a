# ============================================================================
# global_route.tcl : bound on the repair of the global route stage
# ============================================================================

# The stock stage repairs setup and hold on the global routes in one call.
# Its hold repair can stall on a pin that buffers do not reach, as the
# tree stage's did on an SRAM data pin (run 143), and neither an iteration
# nor a pass count ends it. The call therefore also bounds the buffers it
# may add, at 2.5% of the cells.
rename repair_timing_helper stock_repair_timing_helper

proc repair_timing_helper {args} {
  stock_repair_timing_helper {*}$args -max_buffer_percent 2.5
}

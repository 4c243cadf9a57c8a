# ============================================================================
# global_route.tcl : bound on the repair of the global route stage
# ============================================================================

# The stock stage repairs setup and hold on the global routes in one call.
# Its hold repair can stall on a pin that buffers do not reach, as the
# tree stage's did on an SRAM data pin (run 143), and neither an iteration
# nor a pass count ends it. The call therefore also bounds the buffers it
# may add, at 1.5% of the cells, and the resizer's error at the bound
# (RSZ-0060) is caught so that the stage goes on.
rename repair_timing_helper stock_repair_timing_helper

proc repair_timing_helper {args} {
  if {[catch {stock_repair_timing_helper {*}$args -max_buffer_percent 1.5} message]} {
    utl::warn FLW 910 "Repair on the global routes stopped: $message"
  }
}

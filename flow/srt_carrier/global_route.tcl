# ============================================================================
# global_route.tcl : bound on the repair of the global route stage
# ============================================================================

# The stock stage repairs setup and hold on the global routes in one call.
# Its hold repair can stall on a pin that buffers do not reach, as the
# tree stage's did on an SRAM data pin (run 143), and neither an iteration
# nor a pass count ends it. The call therefore also bounds the buffers it
# may add, at 1.5% of the cells, and the resizer's error at the bound
# (RSZ-0060) is caught so that the stage goes on. Its setup repair runs
# alone and is bounded at 300 iterations: in run 147 it had run 750
# iterations in about 15 minutes on 2,363 failing endpoints of the gain
# unit, -66.9 ps to -35.9 ps, with no end in sight, and those endpoints
# need the gain unit's RTL stages shortened.
rename repair_timing_helper stock_repair_timing_helper

proc repair_timing_helper {args} {
  if {"-setup" ni $args && "-hold" ni $args} {
    repair_timing_helper -setup {*}$args
    repair_timing_helper -hold {*}$args
    return
  }
  set bound [expr {"-setup" in $args ? "-max_iterations 300" : "-max_buffer_percent 1.5"}]
  if {[catch {stock_repair_timing_helper {*}$args {*}$bound} message]} {
    utl::warn FLW 910 "Repair on the global routes stopped: $message"
  }
}

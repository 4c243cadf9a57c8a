# ============================================================================
# clock.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(CARRIER_SDC)

estimate_parasitics -placement

# Setup repair is bounded. The remaining misses are RTL stages that are
# several hundred ps too deep, and an open-ended repair takes hours at this
# size without closing them.
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)

# The SRAM inputs lose about 90 ps of hold between the placement estimate
# and the global routes (+18 ps after the tree, -69 ps on the routes in run
# 020), and hold repair on the routes legalizes the whole partition after
# each move, about a minute each. They are therefore repaired here against
# 80 ps more hold.
set macro_clocks [get_pins -hierarchical {*/u_macro/wclk */u_macro/rclk}]
set_clock_uncertainty -hold 90 $macro_clocks
repair_timing_helper -hold
unset_clock_uncertainty -hold $macro_clocks

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period
report_tns
report_wns
report_worst_slack -min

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
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period
report_tns
report_wns
report_worst_slack -min

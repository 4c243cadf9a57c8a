# ============================================================================
# clock.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(KANGRI_SDC)

estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency -include_internal_latency

repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_min_period
report_tns
report_wns
report_worst_slack -min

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

# In runs 020 and 021 the SRAM inputs lost 40 to 75 ps of hold between the
# placement estimate and the global routes, because the SRAM clocks were
# routed round the macros (see place.tcl), and hold repair on the routes
# legalizes the whole partition after each move, about a minute each. The
# SRAM inputs are therefore repaired here against an extra hold margin,
# SRAM_HOLD_MARGIN ps (20 unless set), over the clock's own uncertainty.
if {![info exists ::env(SRAM_HOLD_MARGIN)]} {
  set ::env(SRAM_HOLD_MARGIN) 20
}
set macro_clocks [get_pins -hierarchical {*/u_macro/wclk */u_macro/rclk}]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(SRAM_HOLD_MARGIN)}] $macro_clocks
utl::info FLW 908 "SRAM input hold repaired against $::env(SRAM_HOLD_MARGIN) ps more."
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

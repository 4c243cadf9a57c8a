# ============================================================================
# clock.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(CARRIER_SDC)

source $::env(CARRIER_FLOW)/sram_clock.tcl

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

# The carrier inputs get their hold steps first, by the routed ECO's own
# script, and the resizer keeps off those paths. Left to the resizer, the
# hold repair of run 142 stalled at -76.0 ps on u_meas_in/bin_data[64]
# for 14,000 iterations and 15,600 buffers, each buffer on the port net
# taking away as much estimated wire delay as it added. A step gives less
# on the placement estimate than the script's 16 ps, so the script runs
# until no input is short.
set ::env(ECO_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
for {set pass 1} {$pass <= 4} {incr pass} {
  source $::env(CARRIER_FLOW)/input_hold_eco.tcl
  estimate_parasitics -placement
  if {![llength $short]} {
    break
  }
}

# The buffer count bounds the repair should another endpoint stall the
# same way (1.5% of the cells, about 5,100 buffers): run 143's repair
# stalled at -16.1 ps on an SRAM data pin past 9,500 iterations, and
# neither an iteration nor a pass count ends the hold repair. The resizer
# stops at the bound with an error (RSZ-0060), which is caught, and what
# is left is repaired on the global routes.
if {[catch {repair_timing_helper -hold -max_buffer_percent 1.5} message]} {
  utl::warn FLW 909 "Hold repair stopped: $message"
}
unset_clock_uncertainty -hold $macro_clocks

# global_connect skips a cell marked do-not-touch, so the steps are
# released again
foreach object $input_hold_kept {
  $object setDoNotTouch 0
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period
report_tns
report_wns
report_worst_slack -min

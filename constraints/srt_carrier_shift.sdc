# ============================================================================
# srt_carrier_shift.sdc : carrier partition, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Shift mode: the SRAM clock gates pass every edge through their test
# enable, which is test_mode.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]

source constraints/srt_carrier_common.tcl

set outside [at_mean_arrival scan_clk]

# ---------------------------------------------------------------- all ports
set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

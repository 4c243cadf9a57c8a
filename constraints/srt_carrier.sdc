# ============================================================================
# srt_carrier.sdc : carrier partition constraints for the flow
# ============================================================================

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period 1250 [get_ports clk]

source constraints/srt_carrier_common.tcl

set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- carrier ports
set_input_delay  {*}$outside -max 870 $carrier_inputs
set_input_delay  {*}$outside -min 0   $carrier_inputs
set_output_delay {*}$outside -max 870 $carrier_outputs
set_output_delay {*}$outside -min 0   $carrier_outputs

# ---------------------------------------------------------------- spine ports
set_input_delay  {*}$outside -max 800 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 800 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ---------------------------------------------------------------- static ports
# carrier_id is tied at the top and test_mode is fixed in each mode. scan_en
# changes only between shift and capture on the 10 ns scan clock. None of
# them launches at a core edge, so they arrive at the edge itself.
set_input_delay  {*}$outside -max 0   $static_inputs
set_input_delay  {*}$outside -min 0   $static_inputs

# ---------------------------------------------------------------- test ports
set_input_delay  {*}$outside -max 800 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 800 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ============================================================================
# srt_carrier.sdc : carrier partition clock and port budgets, read by the
# flow (through srt_carrier_flow.sdc) and by the functional mode
# ============================================================================

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period 1250 [get_ports clk]

source constraints/srt_carrier_common.tcl

set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- carrier ports
set_input_delay  {*}$outside -max 870 $carrier_inputs

# The top cannot delay these inputs at FF without losing their setup at
# SS, so the partition holds them against data 40 ps before its mean edge.
set_input_delay  {*}$outside -min -40 $carrier_inputs
set_output_delay {*}$outside -max 870 $carrier_outputs
set_output_delay {*}$outside -min 0   $carrier_outputs

# ---------------------------------------------------------------- spine ports
set_input_delay  {*}$outside -max 800 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 800 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ---------------------------------------------------------------- static ports
# carrier_id is tied at the top and registered at the port, and test_mode
# and scan_en are held in each mode. They get the spine budget, which the
# registered tie meets with margin.
set_input_delay  {*}$outside -max 800 $static_inputs
set_input_delay  {*}$outside -min 0   $static_inputs

# ---------------------------------------------------------------- test ports
set_input_delay  {*}$outside -max 800 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 800 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ============================================================================
# kangri_srt.sdc : flow constraints of the top level
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports clk]

# axi_clk is the core clock through the divider's clock gate, enabled every
# other cycle. The gate is the only ICG cell in srt_clock_reset, and the
# tree step sizes it up from ICGx1_ASAP7_75t_L. Its pulse is one core high
# phase wide, so the falling edge is core edge 2.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

# ============================================================================
# Margins and ports
# ============================================================================

set core_clock  core_clk
set axi_clock   axi_clk
set scan_budget 625
source constraints/kangri_srt_common.tcl

# ============================================================================
# Test controls
# ============================================================================

# test_mode and scan_en stay free here, so the flow repairs hold on shift
# paths. They change only between shift cycles, which are eight core
# periods long, so setup is taken eight core edges after launch and hold at
# the launch edge. The cycles are counted on the launching core clock,
# because axi_clk registers capture them too.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 625 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0   [get_ports {test_mode scan_en}]
set_multicycle_path -setup -start 8 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold  -start 7 -from [get_ports {test_mode scan_en}]

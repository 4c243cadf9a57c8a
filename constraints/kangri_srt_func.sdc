# ============================================================================
# kangri_srt_func.sdc : functional mode of the top level
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports clk]

# axi_clk is the core clock through the divider's clock gate, enabled every
# other cycle. The gate is the only ICG cell in srt_clock_reset, and the
# tree step sizes it up from ICGx1_ASAP7_75t_L. Its pulse is one core high
# phase wide, so the falling edge is core edge 2. Late in an AXI reset it
# is enabled in every cycle, but no AXI register or output changes one
# period before such an edge, so only the divided clock is timed.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Margins and ports
# ============================================================================

set core_clock  core_clk
set axi_clock   axi_clk
set scan_budget 625
source constraints/kangri_srt_common.tcl

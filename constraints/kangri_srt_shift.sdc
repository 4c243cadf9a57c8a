# ============================================================================
# kangri_srt_shift.sdc : scan shift mode of the top level
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds both test controls high. The divider's gate then passes
# every edge through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Margins and ports
# ============================================================================

set core_clock  scan_clk
set axi_clock   scan_clk
set scan_budget 5000
source constraints/kangri_srt_common.tcl

# ============================================================================
# srt_carrier_func.sdc : carrier partition, functional mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Functional mode: scan shift and the test bypass of the SRAM clock gates are off.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/srt_carrier.sdc

# ============================================================================
# srt_carrier_flow.sdc : carrier partition constraints for the flow alone
# ============================================================================

source constraints/srt_carrier.sdc

# ---------------------------------------------------------------- test control
# test_mode and scan_en stay free in the flow, so it repairs hold on shift
# paths. They change only between shift cycles, which are eight core
# periods long, so setup is taken eight core edges after launch and hold
# at the launch edge, as at the top. The sign-off modes hold both by case
# analysis, where this exception would match no path, so it stays here.
set_multicycle_path -setup -start 8 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold  -start 7 -from [get_ports {test_mode scan_en}]

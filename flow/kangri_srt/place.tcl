# ============================================================================
# place.tcl : spine scan chains after global placement
# ============================================================================

# Chains 16 and 17 run through the spine's own flops. The partitions carry
# chains 0 to 15 from their ports, which stay as they are.
set ::env(SCAN_CHAINS) 2
set ::env(SCAN_FIRST_CHAIN) 16
source $::env(KANGRI_ROOT)/flow/common/scan_stitch.tcl

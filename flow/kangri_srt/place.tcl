# ============================================================================
# place.tcl : spine scan chains after global placement
# ============================================================================

# Chains 16 and 17 run through the spine's own flops. The partitions carry
# chains 0 to 15 from their ports, which stay as they are.
set stitch_script $::env(KANGRI_ROOT)/flow/common/scan_stitch.tcl
set ::env(SCAN_CHAINS) 2
set ::env(SCAN_FIRST_CHAIN) 16

set handle [open $stitch_script]
set script_text [read $handle]
close $handle
if {[string first SCAN_FIRST_CHAIN $script_text] < 0} {
  utl::warn FLW 721 "scan_stitch.tcl numbers chains from 0 only, spine chains left open"
} else {
  source $stitch_script
}

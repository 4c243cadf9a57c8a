# ============================================================================
# setup.tcl : wire parasitics for every carrier stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, about M1. The tree is
# routed on M4 and M5, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ============================================================================
# setup.tcl : parasitic estimates for every top-level step
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M4 and above, so estimate them as M5 (19 mohm/um)
# and not with the platform's 51 mohm/um average.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the IR analysis
# (PSM-0021). The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

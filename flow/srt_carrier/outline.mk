# ============================================================================
# outline.mk : carrier die and core from the synthesized area
# ============================================================================

# Derived in the partition floorplan document, section 2 (make carrier-outline).
# The core is inset by one row and four sites, so that the edge rails keep
# their vias.
export DIE_AREA  ?= 0 0 333.504 255.150
export CORE_AREA ?= 0.216 0.270 333.288 254.880

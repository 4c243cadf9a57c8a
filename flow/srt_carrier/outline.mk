# ============================================================================
# outline.mk : carrier die and core from the synthesized area
# ============================================================================

# Derived in the partition floorplan document, section 2 (make carrier-outline).
# The core is inset by one row and four sites, so that the edge rails keep
# their vias.
export DIE_AREA  ?= 0 0 341.712 261.630
export CORE_AREA ?= 0.216 0.270 341.496 261.360

# ============================================================================
# kangri_srt_config.mk : top settings that the floorplan check must reject
# ============================================================================

# Signals routed up to the M8 power straps, and a spine column too narrow
# for its vertical wiring.
export MAX_ROUTING_LAYER  = M8
export SPINE_WIDTH        = 12.96
export EDGE_CHANNEL_X     = 10.8
export ROW_CHANNEL        = 2.16

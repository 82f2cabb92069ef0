# ============================================================================
# config.mk    slice settings with the routing reaching too high
# ============================================================================

export DESIGN_NAME             = srs_slice
export PARTITION_UTILIZATION   = 52
export PARTITION_PLACED_UTILIZATION = 50
export MACRO_ROWS_HALO_X       = 3
export MACRO_ROWS_HALO_Y       = 2
export MAX_ROUTING_LAYER       = M7

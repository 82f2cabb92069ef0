# ============================================================================
# config.mk    tracker settings against a routed layout at 55%
# ============================================================================

export DESIGN_NAME                  = srs_tracker
export PARTITION_UTILIZATION        = 52
export PARTITION_PLACED_UTILIZATION = 50
export MACRO_ROWS_HALO_X            = 3
export MACRO_ROWS_HALO_Y            = 2
export MAX_ROUTING_LAYER            = M6

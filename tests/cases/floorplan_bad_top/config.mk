# ============================================================================
# config.mk    top settings for the faulty floorplan
# ============================================================================

export DESIGN_NAME             = edinal_srs
export TOP_STRIP               = 5
export TOP_CHANNEL             = 10
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1
export MAX_ROUTING_LAYER       = M7

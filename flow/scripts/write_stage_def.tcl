# ============================================================================
# write_stage_def.tcl    a stage's database as DEF beside it
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def

# ============================================================================
# held_db.tcl    the held route's DEF as the flow's database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_RESULT)
write_db $::env(RESULTS_DIR)/6_1_fill.odb

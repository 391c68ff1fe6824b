# PARASITICS BY CORNER
# The kit has one set of extraction rules, so every corner's file holds the same
# resistance and capacitance. A file is written for each corner all the same,
# so that timing at a corner always names its own.
read_db $::env(SPEF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $::env(SPEF_DIR)/sched_$corner.spef
}

source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

# EXTRACTED TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/srch.spef
stage_report $::env(STAGE_DIR) "final, extracted parasitics"

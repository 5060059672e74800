source [file join [file dirname [info script]] report.tcl]
# The router's result depends on its thread count, which is pinned here.
set_thread_count $::env(ROUTE_THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(TEST_PORTS)]
source $::env(SET_RC_TCL)

# DETAILED ROUTE
# Signals stay on met1 to met4. The SRAM LEF leaves li1 open, and nothing
# may run on met5, which carries the supply straps.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# RESULTS
write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def

# EXTRACTED TIMING
# The port budgets keep the reference pins chosen from the arrival before
# routing. Read after routing, the constraints moved the router's antenna
# diodes, so they stay ahead of it.
set spefs [extract_corners $::env(STAGE_DIR)/srch.def $::env(STAGE_DIR) {slow fast}]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
stage_report $::env(STAGE_DIR) "detailed route, extracted parasitics"

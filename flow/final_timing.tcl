source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] .. scripts clock_session.tcl]
set_thread_count $::env(THREADS)
source $::env(TIMER_SETUP)

read_liberty $::env(TIMING_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(TIMING_DB)

# The port budgets of the constraints are taken from the clock arrival that
# the timer reads when they are set, so the parasitics come first.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

session_report $::env(TIMING_MODE) $::env(TIMING_CORNER) $::env(TIMING_REPORT) $::env(TIMING_TABLE)

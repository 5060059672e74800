source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(THREADS)

# One corner a session: with several corners loaded, every corner's model
# takes the slow corner's clock-to-output.
require_files $::env(VIEWS_LIB) $::env(MACRO_LIB) $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)
read_liberty $::env(VIEWS_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set name [file rootname [file tail $::env(VIEWS_OUT)]]
write_timing_model -library_name $name -cell_name srch $::env(VIEWS_OUT)

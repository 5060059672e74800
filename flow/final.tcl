source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(THREADS)
read_db $::env(PREVIOUS_DB)

# RESULTS
write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

# PARASITICS
# The typical corner is extracted for the clock checks, which time it too.
set spefs [extract_corners $::env(STAGE_DIR)/srch.def $::env(STAGE_DIR) {slow fast typical}]

# TIMING
# A session holds the constraints of one mode, so each mode is timed at each
# corner in a session of its own with one corner loaded, as sign-off times
# them.
set table $::env(STAGE_DIR)/slack.txt
set channel [open $table w]
puts $channel [format "%-6s %-13s %-5s %9s  %-12s %s" mode corner check slack_ns kind endpoint]
close $channel
set reports {}
foreach sdc $::env(TIMING_MODES) {
  set mode [file rootname [file tail $sdc]]
  foreach corner {slow fast} {
    set name [corner_name $corner]
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_CORNER) $name
    set ::env(TIMING_SDC) $sdc
    set ::env(TIMING_LIB) [lindex [corner_files $corner] 0]
    set ::env(TIMING_DB) $::env(STAGE_DIR)/srch.odb
    set ::env(TIMING_SPEF) [dict get $spefs $corner]
    set ::env(TIMING_REPORT) $::env(STAGE_DIR)/timing_${mode}_$name.rpt
    set ::env(TIMING_TABLE) $table
    set log $::env(STAGE_DIR)/timing_${mode}_$name.log
    if {[catch {exec [info nameofexecutable] -exit -no_init $::flow_dir/final_timing.tcl >& $log} message]} {
      error "timing of $mode at $name failed, see $log: $message"
    }
    lappend reports $::env(TIMING_REPORT)
  }
}

# REPORT
set channel [open $table]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
if {[llength $rows] != 2 * [llength $reports]} {
  error "$table holds [llength $rows] rows for [llength $reports] sessions"
}
set report $::env(STAGE_DIR)/timing.rpt
set channel [open $report w]
puts $channel "final, extracted parasitics\n"
puts $channel [format "%-6s %-13s %-5s %9s  %-12s %s" mode corner check slack_ns kind endpoint]
puts $channel [join $rows "\n"]
foreach session $reports {
  set source [open $session]
  puts $channel "\n[read $source]"
  close $source
}
close $channel
report_design_area >> $report
foreach row $rows {
  puts "final: $row"
}
report_design_area

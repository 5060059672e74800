# Writes the stage's timing report and prints its summary line. Functional
# mode holds the test ports, as sign-off times it.
proc stage_report {stage_dir title} {
  set_case_analysis 0 [get_ports $::env(TEST_PORTS)]
  set report $stage_dir/timing.rpt
  set channel [open $report w]
  puts $channel $title
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend summary [format "%s setup %.3f ns tns %.3f ns hold %.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts $channel [join $summary "\n"]
  close $channel
  report_clock_skew -digits 3 >> $report
  report_clock_latency -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  foreach line $summary {
    puts "[file tail $stage_dir]: $line"
  }
  report_design_area
}

set ::flow_dir [file dirname [file normalize [info script]]]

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
  # Without a scene the latency report takes its early end from the fast
  # corner and its late end from the slow one.
  foreach corner {slow fast} {
    set channel [open $report a]
    puts $channel "\nClock skew and latency at the $corner corner, derated early and late"
    close $channel
    report_clock_skew -scenes $corner -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
  }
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

# PARASITICS
# The cell library and extraction rules of a corner
proc corner_files {corner} {
  switch $corner {
    slow {return [list $::env(SLOW_LIB) $::env(RCX_RULES_SLOW)]}
    fast {return [list $::env(FAST_LIB) $::env(RCX_RULES_FAST)]}
    typical {return [list $::env(TYPICAL_LIB) $::env(RCX_RULES_TYPICAL)]}
  }
  error "no corner named $corner"
}

# The name of a corner as its cell library gives it, such as ss_100C_1v60
proc corner_name {corner} {
  regsub {^.*__} [file rootname [file tail [lindex [corner_files $corner] 0]]] {} name
  return $name
}

# Extracts a routed DEF at each corner in one session of the extractor, and
# returns a dictionary of the SPEF files by corner, written as
# FOLDER/srch_NAME.spef.
proc extract_corners {def folder corners} {
  set jobs {}
  set spefs {}
  foreach corner $corners {
    set spef $folder/srch_[corner_name $corner].spef
    file delete $spef
    lappend jobs $corner [lindex [corner_files $corner] 1] $spef
    dict set spefs $corner $spef
  }
  set log $folder/extract.log
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_CORNERS) $jobs
  if {[catch {exec $::env(EXTRACTOR) -no_splash -no_init -threads $::env(THREADS) -exit \
      $::flow_dir/extract.tcl >& $log} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  dict for {corner spef} $spefs {
    if {![file exists $spef] || [file size $spef] == 0} {
      error "extraction of $def wrote no $spef, see $log"
    }
  }
  return $spefs
}

# SESSION REPORT
# One mode at one corner, in a session that has loaded only that corner. The
# worst late check and the worst early check go into the slack table, and the
# report adds the clock arrival and the paths.
proc session_report {mode corner report table} {
  set rows {}
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "$mode at $corner has no $check path"
    }
    lappend rows [format "%-6s %-13s %-5s %9.4f  %-12s %s" $mode $corner $check \
      [expr {[$path slack] * 1e9}] [string map {" " _} [$path check_role]] [get_full_name [$path pin]]]
  }
  set channel [open $table a]
  puts $channel [join $rows "\n"]
  close $channel

  set channel [open $report w]
  puts $channel "$mode mode at $corner, one corner loaded\n"
  puts $channel [join $rows "\n"]
  puts $channel "\n[clock_arrival_table $corner]"
  close $channel
  report_parasitic_annotation >> $report
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Arrival of each clock, midway between early and late, at the rising-edge
# registers, the clock gates and each clocked SRAM clock pin. It takes the
# register list and pin latency of scripts/clock_session.tcl.
proc clock_arrival_table {corner} {
  set lines [list "Clock arrival at $corner, midway between early and late, ns"]
  lappend lines [format "%-8s %-12s %6s %8s %8s %8s" clock sinks count min mean max]
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [lsearch -all -inline -not -exact [dict values [register_latencies $clock]] ""]
    if {![llength $registers]} {
      error "$name reaches no register at $corner"
    }
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match "*clkp*" [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
          lappend gates [pin_latency $pin]
        }
      }
    }
    foreach {sinks values} [list registers $registers "clock gates" $gates] {
      set values [lsearch -all -inline -not -exact $values ""]
      if {![llength $values]} {
        continue
      }
      lappend lines [format "%-8s %-12s %6d %8.3f %8.3f %8.3f" $name $sinks [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  lappend lines "" [format "%-40s %-8s %8s" "SRAM clock pin" clock arrival]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach terminal $::env(MACRO_CLOCK_PINS) {
      set pin [get_pins [$inst getName]/$terminal]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set arrival [pin_latency $pin]
      if {$arrival ne ""} {
        set arrival [format %.3f $arrival]
      } else {
        set arrival none
      }
      lappend lines [format "%-40s %-8s %8s" [get_full_name $pin] [get_name [lindex $clocks 0]] $arrival]
    }
  }
  return [join $lines "\n"]
}

# SESSION INPUTS
foreach name {THREADS SCAN_ENABLE_LIB MACRO_LIB SCAN_ENABLE_DB SCAN_ENABLE_SDC SCAN_ENABLE_PARASITICS SCAN_ENABLE_INPUT_NS SCAN_ENABLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [list $::env(SCAN_ENABLE_LIB) $::env(MACRO_LIB) $::env(SCAN_ENABLE_DB) $::env(SCAN_ENABLE_SDC) $::env(SCAN_ENABLE_PARASITICS)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
set input_ns $::env(SCAN_ENABLE_INPUT_NS)
if {![string is double -strict $input_ns]} {
  error "SCAN_ENABLE_INPUT_NS is not a number: $input_ns"
}
set period_ns ""
if {[info exists ::env(SCAN_ENABLE_PERIOD_NS)]} {
  set period_ns $::env(SCAN_ENABLE_PERIOD_NS)
}
if {$period_ns ne "" && (![string is double -strict $period_ns] || $period_ns <= 0)} {
  error "SCAN_ENABLE_PERIOD_NS is not a positive number: $period_ns"
}
set report_file $::env(SCAN_ENABLE_REPORT)
file mkdir [file dirname $report_file]
set session "[file rootname [file tail $::env(SCAN_ENABLE_LIB)]] [file rootname [file tail $::env(SCAN_ENABLE_SDC)]]"
set port_name scan_en
set enable_pin SCE

set_thread_count $::env(THREADS)
read_liberty $::env(SCAN_ENABLE_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]

# PARASITICS
# The final stage's SPEF of the corner, extracted as sign-off extracts.
read_spef $::env(SCAN_ENABLE_PARASITICS)

# CONSTRAINTS
# The mode's constraints hold scan_en by case analysis. Here it is released
# and clocked like the other inputs of the mode, against the mean arrival of
# each clock that it reaches, so that its whole tree is timed.
set ::clock_tree_built 1
source $::env(SCAN_ENABLE_SDC)
set port [get_ports $port_name]
unset_case_analysis $port
set clocks [all_clocks]
set add {}
foreach clock $clocks {
  set reference [at_mean_arrival [get_name $clock]]
  if {[llength $reference] != 4} {
    error "$session: no reference register for [get_name $clock]"
  }
  set reference_pin([get_name $clock]) [lindex $reference 3]
  set_input_delay {*}$reference -max $input_ns {*}$add $port
  set_input_delay {*}$reference -min 0.0 {*}$add $port
  set add -add_delay
}

# BUFFER TREE
# Buffers and inverters are told by their Liberty function, so the walk
# follows whatever cells the repair put on the net.
proc tree_role {master} {
  global roles
  if {[info exists roles($master)]} {
    return $roles($master)
  }
  set inputs {}
  set outputs {}
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    switch [get_property $lib_pin direction] {
      input { lappend inputs [get_name $lib_pin] }
      output { lappend outputs [get_property $lib_pin function] }
    }
  }
  set roles($master) ""
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set input [lindex $inputs 0]
    set function [string map {( "" ) "" " " ""} [lindex $outputs 0]]
    if {$function eq $input} {
      set roles($master) buffer
    } elseif {$function eq "!$input"} {
      set roles($master) inverter
    }
  }
  return $roles($master)
}

# The database keeps the escapes of bus brackets in its names and the timer
# does not, so names are compared without them.
proc plain {name} {
  string map {\\ ""} $name
}

set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "$session: no net on port $port_name"
}
set queue [list [list [$bterm getNet] 0 0]]
set tree_nets {}
set enable_pins {}
set other_loads {}
set tree_cells 0
set diodes 0
array set tree_masters {}
set widest_fanout 0
set widest_net ""
set deepest 0
while {[llength $queue]} {
  set next {}
  foreach entry $queue {
    lassign $entry net level inversions
    lappend tree_nets [plain [$net getName]]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set role [tree_role $master]
      if {$role ne ""} {
        incr tree_cells
        incr tree_masters($master)
        set step [expr {$role eq "inverter" ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$level + 1}] [expr {$inversions + $step}]]
          }
        }
      } elseif {$master eq $::env(ANTENNA_DIODE)} {
        # Antenna repair may hang a diode on the tree; it loads the net and
        # is timed with it, but it is no scan enable.
        incr diodes
      } elseif {[[$iterm getMTerm] getName] eq $enable_pin} {
        lappend enable_pins [list "[plain [$inst getName]]/$enable_pin" $master $level $inversions]
        set deepest [expr {max($deepest, $level)}]
      } else {
        lappend other_loads "[plain [$inst getName]]/[[$iterm getMTerm] getName] ($master)"
      }
    }
    if {$fanout > $widest_fanout} {
      set widest_fanout $fanout
      set widest_net [plain [$net getName]]
    }
  }
  set queue $next
}
if {[llength $enable_pins] == 0} {
  error "$session: $port_name reaches no $enable_pin pin"
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
foreach load [lrange $other_loads 0 9] {
  fail "$port_name reaches $load, which is not a scan enable"
}
set inverted 0
foreach entry $enable_pins {
  lassign $entry pin master level inversions
  set enable_master($pin) $master
  if {$inversions % 2} {
    incr inverted
    if {$inverted <= 10} {
      fail "$pin gets $port_name inverted through $inversions inverters"
    }
  }
}

# Every instance with a scan-enable pin must hang on the tree.
set unreached 0
foreach inst [$block getInsts] {
  set mterm [[$inst getMaster] findMTerm $enable_pin]
  if {$mterm eq "NULL"} {
    continue
  }
  set pin "[plain [$inst getName]]/$enable_pin"
  if {![info exists enable_master($pin)]} {
    incr unreached
    if {$unreached <= 10} {
      fail "$pin is not on the $port_name tree"
    }
  }
}

# ARRIVALS AND CHECKS
# Each pin is judged against its own clock. A path launched on the other
# clock would only add the difference of the two reference latencies.
proc ns {seconds} {
  expr {$seconds * 1e9}
}
set path_count [expr {4 * [llength $clocks]}]
foreach side {max min} {
  foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 10000000 -endpoint_path_count $path_count] {
    set launch [get_name [$end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    if {$launch ne $capture} {
      continue
    }
    set pin [get_full_name [$end pin]]
    set arrival [ns [$end data_arrival_time]]
    set edge [[$end path] edge]
    if {$side eq "max"} {
      set latency [get_property $reference_pin($launch) arrival_max_rise]
      # Earliest capture edge, counted from the launching edge, that still meets the pin
      set need [expr {$arrival - [ns [$end data_required_time]] + [ns [$end target_clk_time]]}]
      if {![info exists late($pin)] || $need > [lindex $late($pin) 1]} {
        set late($pin) [list [expr {$arrival - $latency}] $need $capture $edge]
      }
    } else {
      set latency [get_property $reference_pin($launch) arrival_min_rise]
      set slack [ns [$end slack]]
      if {![info exists early($pin)] || $slack < [lindex $early($pin) 1]} {
        set early($pin) [list [expr {$arrival - $latency}] $slack $capture $edge]
      }
    }
  }
}

set missing 0
set latest -1e9
set earliest 1e9
set need_worst -1e9
set hold_worst 1e9
array set latest_by_edge {^ -1e9 v -1e9}
foreach entry $enable_pins {
  set pin [lindex $entry 0]
  if {![info exists late($pin)] || ![info exists early($pin)]} {
    incr missing
    if {$missing <= 10} {
      fail "$pin has no arrival of $port_name"
    }
    continue
  }
  lassign $late($pin) after need capture edge
  if {![string is double -strict $after] || ![string is double -strict $need]} {
    fail "$pin has no numeric arrival: $late($pin)"
    continue
  }
  if {$after > $latest} {
    set latest $after
    set latest_pin $pin
  }
  if {$after > $latest_by_edge($edge)} {
    set latest_by_edge($edge) $after
  }
  if {$need > $need_worst} {
    set need_worst $need
    set need_pin $pin
    set need_clock $capture
  }
  if {![info exists need_by_clock($capture)] || $need > [lindex $need_by_clock($capture) 0]} {
    set need_by_clock($capture) [list $need $pin]
  }
  lassign $early($pin) after slack capture edge
  if {![info exists hold_by_clock($capture)] || $slack < [lindex $hold_by_clock($capture) 0]} {
    set hold_by_clock($capture) [list $slack $pin]
  }
  if {$after < $earliest} {
    set earliest $after
    set earliest_pin $pin
  }
  if {$slack < $hold_worst} {
    set hold_worst $slack
    set hold_pin $pin
  }
}
if {$missing > 0} {
  error "$session: $missing of [llength $enable_pins] $enable_pin pins have no arrival of $port_name; [lindex $failures end]"
}

# The bound is one shift period of the clock at the latest pin, or the
# period given to the session.
set shift_period [get_property [get_clocks $need_clock] period]
set bound [expr {$period_ns eq "" ? $shift_period : $period_ns}]
set periods [expr {max(1, int(ceil($need_worst / $shift_period - 1e-9)))}]
if {$need_worst > $bound} {
  fail [format "%s needs the capture edge %.3f ns after the launching edge, beyond the bound of %.3f ns" \
    $need_pin $need_worst $bound]
}
if {$hold_worst < 0} {
  fail [format "%s fails hold by %.3f ns with %s changing at the clock edge" $hold_pin [expr {-$hold_worst}] $port_name]
}

# ELECTRICAL LIMITS OF THE TREE
# The timer's own limit checks, net by net: Liberty's and the SDC's slew and
# capacitance limits, and a fanout limit where one is set.
proc exact {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}
array set worst_limit {}
foreach name $tree_nets {
  set net [get_nets -quiet [exact $name]]
  if {[llength $net] != 1} {
    error "$session: tree net $name not found by the timer"
  }
  if {[get_property $net wire_capacitance] <= 0} {
    fail "tree net $name has no wire capacitance"
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 4}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set kind $line
    } elseif {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
      if {$kind eq "" || ![string is double -strict $limit] || ![string is double -strict $value] || ![string is double -strict $slack]} {
        error "$session: unparsed limit line for net $name: $line"
      }
      set seen($kind,$name) 1
      if {![info exists worst_limit($kind)] || $slack < [lindex $worst_limit($kind) 3]} {
        set worst_limit($kind) [list $pin $limit $value $slack]
      }
      if {$verdict eq "VIOLATED"} {
        fail "$kind at $pin: $value over the limit of $limit"
      }
    } else {
      error "$session: unparsed limit line for net $name: $line"
    }
  }
  foreach kind {"max slew" "max capacitance"} {
    if {![info exists seen($kind,$name)]} {
      error "$session: no $kind check on tree net $name"
    }
  }
}

# REPORT
set out [open $report_file w]
proc say {text} {
  global out
  puts $out $text
  puts $text
}
say "session: $session"
say "parasitics: $::env(SCAN_ENABLE_PARASITICS)"
say [format "input budget: %.3f ns after the mean clock arrival, minimum 0.000 ns" $input_ns]
foreach clock $clocks {
  say [format "reference of %s: %s, %.3f to %.3f ns" [get_name $clock] [get_full_name $reference_pin([get_name $clock])] \
    [get_property $reference_pin([get_name $clock]) arrival_min_rise] [get_property $reference_pin([get_name $clock]) arrival_max_rise]]
}
array set by_master {}
foreach entry $enable_pins {
  incr by_master([lindex $entry 1])
}
say "scan-enable pins: [llength $enable_pins]"
foreach master [lsort [array names by_master]] {
  say "  $master $by_master($master)"
}
say "tree: $tree_cells buffers and inverters and $diodes antenna diodes in [llength $tree_nets] nets, up to $deepest in series, widest fanout $widest_fanout ($widest_net)"
foreach master [lsort [array names tree_masters]] {
  say "  $master $tree_masters($master)"
}
foreach kind {"max slew" "max capacitance" "max fanout"} {
  if {[info exists worst_limit($kind)]} {
    lassign $worst_limit($kind) pin limit value slack
    say [format "%s: least slack %.4f at %s, %.4f against %.4f" $kind $slack $pin $value $limit]
  } else {
    say "$kind: no limit set on the tree"
  }
}
say [format "latest arrival after the edge: %.3f ns at %s (%s), falling %.3f ns, rising %.3f ns" \
  $latest $latest_pin $enable_master($latest_pin) $latest_by_edge(v) $latest_by_edge(^)]
say [format "earliest arrival after the edge: %.3f ns at %s (%s)" $earliest $earliest_pin $enable_master($earliest_pin)]
say [format "capture edge needed after the launching edge: %.3f ns, at %s (%s)" $need_worst $need_pin $enable_master($need_pin)]
say [format "shift period %.3f ns: %d period(s) between the last shift edge and the capture edge, margin %.3f ns" \
  $shift_period $periods [expr {$periods * $shift_period - $need_worst}]]
say [format "bound %.3f ns: slack %.3f ns" $bound [expr {$bound - $need_worst}]]
say [format "hold with %s changing at the edge: worst slack %.3f ns at %s" $port_name $hold_worst $hold_pin]
foreach clock $clocks {
  set name [get_name $clock]
  if {[info exists need_by_clock($name)] && [info exists hold_by_clock($name)]} {
    say [format "clock %s: capture edge needed %.3f ns at %s, hold slack %.3f ns at %s" $name \
      {*}$need_by_clock($name) {*}$hold_by_clock($name)]
  } else {
    say "clock $name: no scan-enable pin"
  }
}
foreach text $failures {
  say "FAIL $text"
}
if {[llength $failures]} {
  say "scan enable: FAIL, [llength $failures] findings"
  close $out
  exit 1
}
say "scan enable: PASS"
close $out

source [file join [file dirname [info script]] clock_session.tcl]

# SDC LIMITS
# set_max_transition is wrapped while the SDC is read, so that the check
# holds the tree to exactly the limits that the constraints give.
set ::slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value ""
  set clock_path 0
  set objects {}
  foreach word $args {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {[string index $word 0] eq "-"} {
      error "set_max_transition $word is not understood by the clock slew check"
    } elseif {$value eq ""} {
      set value $word
    } else {
      lappend objects $word
    }
  }
  lappend ::slew_limits [list $value $clock_path $objects]
  sdc_set_max_transition {*}$args
}
set session [open_session]

set design_limit ""
array set clock_limit {}
foreach entry $::slew_limits {
  lassign $entry value clock_path objects
  if {$clock_path} {
    foreach clock [get_clocks {*}$objects] {
      set name [get_name $clock]
      if {![info exists clock_limit($name)] || $value < $clock_limit($name)} {
        set clock_limit($name) $value
      }
    }
  } elseif {[llength $objects] == 1 && [lindex $objects 0] eq [current_design]} {
    if {$design_limit eq "" || $value < $design_limit} {
      set design_limit $value
    }
  }
}

# CLOCK TREE PINS
set failures 0
set checked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit $design_limit
  if {[info exists clock_limit($name)] && ($limit eq "" || $clock_limit($name) < $limit)} {
    set limit $clock_limit($name)
  }
  if {$limit eq ""} {
    error "$session: the constraints set no slew limit that holds on the paths of $name"
  }
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source] {
      if {[get_property $pin clocks] eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "$session: FAIL [get_full_name $pin] has no slew"
        incr failures
        continue
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        puts [format "%s: FAIL %s slew %.3f ns over %.3f ns" $session [get_full_name $pin] $slew $limit]
        incr failures
      }
    }
  }
  if {$count == 0} {
    error "$session: no pin of the $name tree"
  }
  incr checked $count
  puts [format "%s: %s %d tree pins, worst slew %.3f ns at %s, limit %.3f ns" $session $name $count \
    $worst $worst_pin $limit]
}

if {$failures > 0} {
  puts "$session: $failures clock tree pins over the limit"
  exit 1
}
puts "$session: all $checked clock tree pins within their limits"

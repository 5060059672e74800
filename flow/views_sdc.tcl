source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(THREADS)

require_files $::env(VIEWS_LIB) $::env(MACRO_LIB) $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_MODE_SDC)
read_liberty $::env(VIEWS_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# TRACE OF THE MODE'S CONSTRAINTS
# Every constraint command that the project's files run is kept with its
# evaluated words and the file and line it came from.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set trace {}
set passed {}
set constraint_folder [file normalize [file dirname $::env(VIEWS_MODE_SDC)]]
proc record_command {command operation} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      set path [file normalize [dict get $frame file]]
      if {[file dirname $path] eq $::constraint_folder} {
        lappend ::trace [list $path [dict get $frame line] $command]
      } else {
        lappend ::passed "[file tail $path]:[dict get $frame line] [lindex $command 0]"
      }
      return
    }
  }
  error "no source line for: [string range $command 0 80]"
}

# The driving cell is recorded but not set, so that the project's port slacks
# below compare with those of the standalone file, which leaves it out.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
foreach command $sdc_commands {
  trace add execution $command enter record_command
}
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
foreach command $sdc_commands {
  trace remove execution $command enter record_command
}
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# FREE PORT
# VIEWS_FREE_PORT leaves the mode's case analysis and is clocked like an
# input against every clock, from the mean arrival, so that a model written
# from these constraints carries its setup and hold.
set free_name ""
set free_case ""
set free_commands {}
if {[info exists ::env(VIEWS_FREE_PORT)] && $::env(VIEWS_FREE_PORT) ne ""} {
  set free_name $::env(VIEWS_FREE_PORT)
  set free_port [get_ports -quiet $free_name]
  if {[llength $free_port] != 1 || [get_property $free_port direction] ne "input"} {
    error "VIEWS_FREE_PORT $free_name is no single input"
  }
  set free_ns $::env(VIEWS_FREE_INPUT_NS)
  if {![string is double -strict $free_ns]} {
    error "VIEWS_FREE_INPUT_NS is not a number: $free_ns"
  }
  foreach entry $trace {
    set words [lindex $entry 2]
    if {[lindex $words 0] eq "set_case_analysis"
        && [lmap object [lindex $words end] { get_full_name $object }] eq [list $free_name]} {
      if {$free_case ne ""} {
        error "$::env(VIEWS_MODE_SDC) sets the case of $free_name more than once"
      }
      set free_case $entry
    }
  }
  if {$free_case eq ""} {
    error "$::env(VIEWS_MODE_SDC) holds no case analysis on $free_name"
  }
  unset_case_analysis $free_port
  set add {}
  foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    if {[llength $reference] != 4} {
      error "no reference register for [get_name $clock]"
    }
    foreach {side delay} [list -max $free_ns -min 0.0] {
      set words [list set_input_delay {*}$reference $side $delay {*}$add $free_port]
      {*}$words
      lappend free_commands $words
    }
    set add -add_delay
  }
  set free_delays [llength $free_commands]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        set words [list set_false_path -from $launch -through $free_port -to $capture]
        {*}$words
        lappend free_commands $words
      }
    }
  }
}

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(VIEWS_SPEF)
write_port_slacks $::env(VIEWS_PORT_TIMING) [timed_ports]
check_setup -verbose > $::env(VIEWS_CHECK_SETUP)

# REFERENCE ARRIVALS
# The port budgets count from a reference register's clock pin. Its late and
# early arrivals at this corner turn them into plain numbers.
proc reference_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc resolve_delay {command words} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set positional {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command: option $word is not handled"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command: expected a delay and objects in: $words"
  }
  lassign $positional delay objects
  if {$sides eq ""} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    set note ""
    if {$reference ne ""} {
      # Inputs take the reference's late arrival for their maximum, outputs
      # its early arrival, so that the number is what sign-off times.
      set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
      set arrival [reference_arrival $reference [expr {$late ? "max" : "min"}]]
      if {$command eq "set_input_delay"} {
        set value [expr {$delay + $arrival}]
      } else {
        set value [expr {$delay - $arrival}]
      }
      set note ";# [regsub {\.?0+$} [format %.3f $delay] {}] ns from the mean arrival"
    }
    lappend lines [join [list $command -clock $clock -$side {*}$flags [format %.3f $value] \
      [object_text $objects] {*}$note]]
  }
  return $lines
}

# OBJECT NAMES
proc handle_type {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
    return $type
  }
  return ""
}

# Whole buses are written as NAME[*].
proc port_patterns {names} {
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports $base\[*\]]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return [lsort -dictionary $patterns]
}

proc same_objects {objects others} {
  expr {[lsort [lmap object $objects { get_full_name $object }]] eq [lsort [lmap object $others { get_full_name $object }]]}
}

proc object_text {word} {
  set types [lsort -unique [lmap element $word { handle_type $element }]]
  if {[llength $types] != 1 || [lindex $types 0] eq ""} {
    return [list $word]
  }
  switch -- $types {
    Port {
      if {[same_objects $word [all_inputs]]} { return {[all_inputs]} }
      if {[same_objects $word [all_outputs]]} { return {[all_outputs]} }
      return "\[get_ports [list [port_patterns [lmap port $word { get_full_name $port }]]]\]"
    }
    Clock {
      if {[llength $word] == [llength [all_clocks]]} { return {[all_clocks]} }
      return "\[get_clocks [list [lsort [lmap clock $word { get_name $clock }]]]\]"
    }
    Instance { return "\[get_cells [list [lsort -dictionary [lmap cell $word { get_full_name $cell }]]]\]" }
    Pin { return "\[get_pins [list [lsort -dictionary [lmap pin $word { get_full_name $pin }]]]\]" }
    Net { return "\[get_nets [list [lsort -dictionary [lmap net $word { get_full_name $net }]]]\]" }
    LibertyCell { return "\[get_lib_cells [list [lsort [lmap cell $word { string cat */ [get_name $cell] }]]]\]" }
  }
  error "objects of type $types are not handled"
}

proc command_text {words} {
  set command [lindex $words 0]
  if {$command in {set_input_delay set_output_delay}} {
    return [resolve_delay $command $words]
  }
  set text $command
  foreach word [lrange $words 1 end] {
    if {$command in {set_max_transition set_max_capacitance set_max_fanout} && $word eq [current_design]} {
      append text { [current_design]}
    } else {
      append text " [object_text $word]"
    }
  }
  return [list $text]
}

# COMMENTS OF THE SOURCE
# The comment lines above a command, up to a blank line or the command
# before it, carry its reason. Lines that only set a variable are passed over.
proc source_lines {path} {
  if {![info exists ::source_text($path)]} {
    set channel [open $path]
    set ::source_text($path) [split [read $channel] "\n"]
    close $channel
  }
  return $::source_text($path)
}

proc comment_above {path line commands} {
  set lines [source_lines $path]
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string match #* $text]} {
      set found [linsert $found 0 $text]
      continue
    }
    if {[lindex [split $text] 0] in $commands} {
      break
    }
  }
  return $found
}

# STANDALONE CONSTRAINTS
set corner $::env(VIEWS_CORNER)
set mode [file rootname [file tail $::env(VIEWS_MODE_SDC)]]
set output {}
if {$free_name eq ""} {
  lappend output "# Written by flow/views_sdc.tcl from constraints/$mode.sdc on the final layout, at $corner"
} else {
  lappend output "# Written by flow/views_sdc.tcl from constraints/$mode.sdc with $free_name free, on the final layout, at $corner"
}
lappend output "# with the parasitics of [file tail $::env(VIEWS_SPEF)]. It sources nothing."
set reference_file [open $::env(VIEWS_REFERENCES) w]
set references {}
foreach entry $trace {
  set words [lindex $entry 2]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin [lindex $words $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  if {$clock ni $references} {
    lappend references $clock
    puts $reference_file "$clock [reference_arrival $pin max] [reference_arrival $pin min]"
    lappend output [format "#   %s at %s (late %.3f ns, early %.3f ns)" $clock [get_full_name $pin] \
      [reference_arrival $pin max] [reference_arrival $pin min]]
  }
}
close $reference_file
if {[llength $references]} {
  set output [linsert $output 2 "#" \
    "# Port delays count from the clock edge at the clock port. Each is the budget of the" \
    "# constraints plus the arrival of the register that stands for the mean clock arrival:"]
  lappend output "# Input maxima and output minima take the late arrival, the others the early one."
}
set last_origin {}
set previous ""
foreach entry $trace {
  lassign $entry path line words
  set command [lindex $words 0]
  if {[list $path $line] ne $last_origin} {
    set comment [comment_above $path $line $sdc_commands]
    # The constraints give the plain derates only a heading, so the first
    # of them gets its reason here.
    set reasons [lsearch -all -inline -not -regexp $comment {^#[^a-z]*$}]
    if {$command eq "set_timing_derate" && ![llength $reasons] && $previous ne "set_timing_derate"} {
      lappend comment "# On-chip variation, early and late, on every cell and net."
    }
    # The free port keeps the heading of its case analysis but not its reason.
    if {$entry eq $free_case} {
      set comment [lsearch -all -inline -regexp $comment {^#[^a-z]*$}]
    }
    if {[llength $comment] && [lindex $comment 0] eq [string toupper [lindex $comment 0]]} {
      lappend output ""
    }
    lappend output {*}$comment
    set last_origin [list $path $line]
  }
  set previous $command
  if {$entry eq $free_case} {
    lappend output [format "# %s is clocked with %s ns of budget after the mean arrival of each clock, so that" \
      $free_name [regsub {\.?0+$} [format %.3f $free_ns] {}]]
    lappend output "# its change between shift and capture is timed at every scan flop and clock gate."
    foreach words [lrange $free_commands 0 $free_delays-1] {
      lappend output {*}[command_text $words]
    }
    lappend output "# The tester changes $free_name once, within the budget after the last shift edge of every"
    lappend output "# clock, so each pin is timed only against the delay of its own clock."
    foreach words [lrange $free_commands $free_delays end] {
      lappend output {*}[command_text $words]
    }
    continue
  }
  if {$command eq "set_driving_cell"} {
    lappend output "# No driving cell: the chip's own drivers stand in its place, and a timing model"
    lappend output "# written with one counts that cell into every arc."
    continue
  }
  lappend output {*}[command_text $words]
}
set channel [open $::env(VIEWS_OUT) w]
puts $channel [join $output "\n"]
close $channel

# INPUT DRIVERS
# The project's driving cells on every input but the clock pins, which the
# read-back adds to compare with sign-off. A driver on a clock pin would move
# the edge that the port delays above count from.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
set drivers {}
set clock_drivers {}
foreach entry $trace {
  set words [lindex $entry 2]
  if {[lindex $words 0] ne "set_driving_cell"} {
    continue
  }
  set objects [lindex $words end]
  if {[lsort -unique [lmap object $objects { handle_type $object }]] ne "Port"} {
    error "set_driving_cell does not end with its ports: $words"
  }
  set names {}
  set clocked {}
  foreach port $objects {
    if {[get_full_name $port] ni $clock_pins} {
      lappend names [get_full_name $port]
    } else {
      lappend clocked [get_full_name $port]
    }
  }
  lappend drivers "[join [lrange $words 0 end-1]] \[get_ports [list [port_patterns $names]]\]"
  if {[llength $clocked]} {
    lappend clock_drivers "[join [lrange $words 0 end-1]] \[get_ports [list [port_patterns $clocked]]\]"
  }
}
set channel [open $::env(VIEWS_DRIVERS) w]
puts $channel [join $drivers "\n"]
close $channel

# The clock pins' drivers, for a read-back that times a port as the
# scan-enable check does, with the project's drivers on every input.
if {[info exists ::env(VIEWS_CLOCK_DRIVERS)] && $::env(VIEWS_CLOCK_DRIVERS) ne ""} {
  if {![llength $clock_drivers]} {
    error "the constraints drive no clock pin"
  }
  set channel [open $::env(VIEWS_CLOCK_DRIVERS) w]
  puts $channel [join $clock_drivers "\n"]
  close $channel
}
puts "wrote $::env(VIEWS_OUT): [llength $trace] commands of constraints/$mode.sdc"
# Commands that the clock-arrival procedures run while they measure, such as
# setting a clock propagated that is already so, are not constraints of the mode.
foreach command $passed {
  puts "passed over $command"
}

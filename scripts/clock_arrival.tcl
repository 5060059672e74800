source [file join [file dirname [info script]] clock_session.tcl]
set session [open_session]
set limit $::env(ARRIVAL_LIMIT_NS)
set free_ports $::env(ARRIVAL_FREE_PORTS)
set block [ord::get_db_block]
set failures 0
set checked 0

# MEAN ARRIVAL
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  set latencies [register_latencies $clock]
  set values [lsearch -all -inline -not -exact [dict values $latencies] ""]
  if {[llength $values] == 0} {
    error "$session: $name reaches no register"
  }
  set mean($name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set register_latency($name) $latencies
  puts [format "%s: %s mean arrival %.3f ns over %d registers, spread %.3f to %.3f ns" $session $name \
    $mean($name) [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc judge {what pin clock time} {
  upvar 1 mean mean limit limit session session failures failures checked checked
  incr checked
  if {$time eq ""} {
    puts "$session: FAIL $what $pin has no arrival of $clock"
    incr failures
    return
  }
  set offset [expr {$time - $mean($clock)}]
  if {abs($offset) > $limit} {
    puts [format "%s: FAIL %s %s %+.3f ns from the mean of %s" $session $what $pin $offset $clock]
    incr failures
  }
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# SRAM CLOCK PINS
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clock [clock_of $pin]
    if {$clock eq ""} {
      continue
    }
    incr macro_pins
    judge "SRAM clock pin" [get_full_name $pin] $clock [pin_latency $pin]
    # The gate may stand behind a buffer that the clock-tree stage added.
    set driver [[$iterm getNet] getFirstOutput]
    for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
      set cell [$driver getInst]
      if {[string match $::env(CLOCK_GATE_CELLS) [[$cell getMaster] getName]]} {
        break
      }
      set input "NULL"
      foreach cell_iterm [$cell getITerms] {
        if {[$cell_iterm isInputSignal] && [$cell_iterm getSigType] ni {POWER GROUND}} {
          set input [$cell_iterm getNet]
        }
      }
      set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    if {$driver eq "NULL"} {
      puts "$session: FAIL SRAM clock pin [get_full_name $pin] has no driver"
      incr failures
      continue
    }
    set gate [$driver getInst]
    set gate_pin [get_pins "[$gate getName]/$::env(CLOCK_GATE_CLOCK_PIN)"]
    if {![string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]] || $gate_pin eq ""} {
      puts "$session: FAIL SRAM clock pin [get_full_name $pin] is driven by [$gate getName], not by a clock gate"
      incr failures
      continue
    }
    set gate_arrival [pin_latency $gate_pin]
    set pin_arrival [pin_latency $pin]
    if {$gate_arrival eq "" || $pin_arrival eq ""} {
      continue
    }
    puts [format "%s: SRAM clock pin %s %+.3f ns from the mean, gate %s clock pin %+.3f ns" $session \
      [get_full_name $pin] [expr {$pin_arrival - $mean($clock)}] [$gate getName] \
      [expr {$gate_arrival - $mean($clock)}]]
  }
}
if {$macro_pins == 0} {
  error "$session: no SRAM clock pin is clocked"
}

# PORT REGISTERS
set port_registers 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $free_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      set clock [clock_of $pin]
      if {$clock eq ""} {
        continue
      }
      if {[dict exists $register_latency($clock) [get_full_name $pin]]} {
        incr port_registers
        judge "port register of $name" [get_full_name $pin] $clock [dict get $register_latency($clock) [get_full_name $pin]]
      }
    }
  }
}
if {$port_registers == 0} {
  error "$session: no port register found"
}

puts [format "%s: %d SRAM clock pins and %d port register pins within %.3f ns of the mean, %d outside" \
  $session $macro_pins $port_registers $limit $failures]
if {$failures > 0} {
  exit 1
}

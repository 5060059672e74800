# Sessions of the views are held to sign-off's figures, so they take the
# timer's settings for that.
source $::env(TIMER_SETUP)

# Worst setup and hold slack at each named pin, one line a pin: NAME SETUP HOLD.
# PREFIX is put before each name to find the pin, so that a block instance's
# pins can be read under the block's own port names.
proc write_port_slacks {path names {prefix ""}} {
  set channel [open $path w]
  foreach name $names {
    if {$prefix eq ""} {
      set object [get_ports $name]
    } else {
      set object [get_pins $prefix$name]
    }
    if {[llength $object] != 1} {
      close $channel
      error "no single pin $prefix$name"
    }
    puts $channel "$name [get_property $object slack_max] [get_property $object slack_min]"
  }
  close $channel
}

# Every signal port but the clock sources, by name.
proc timed_ports {} {
  set skip {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  if {$block ne "NULL"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend skip [$bterm getName]
      }
    }
  }
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $skip} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc require_files {args} {
  foreach path $args {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
}

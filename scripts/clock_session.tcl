# One timing session of a clock check: the corner's Liberty and the SRAM
# view, the database, its parasitics and the mode's constraints.
proc open_session {} {
  foreach name {CLOCK_CHECK_LIB MACRO_LIB CLOCK_CHECK_DB CLOCK_CHECK_SDC CLOCK_CHECK_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(CLOCK_CHECK_LIB) $::env(MACRO_LIB) $::env(CLOCK_CHECK_DB) $::env(CLOCK_CHECK_SDC)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_liberty $::env(CLOCK_CHECK_LIB)
  read_liberty $::env(MACRO_LIB)
  read_db $::env(CLOCK_CHECK_DB)
  set ::clock_tree_built 1
  source $::env(SET_RC_TCL)
  if {$::env(CLOCK_CHECK_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    if {![file readable $::env(CLOCK_CHECK_PARASITICS)]} {
      error "cannot read $::env(CLOCK_CHECK_PARASITICS)"
    }
    read_spef $::env(CLOCK_CHECK_PARASITICS)
  }
  # The SDC is sourced at the top level, so that a check can see the
  # commands it runs.
  source $::env(CLOCK_CHECK_SDC)
  return "[file rootname [file tail $::env(CLOCK_CHECK_LIB)]] [file rootname [file tail $::env(CLOCK_CHECK_SDC)]]"
}

# Clock pins of the rising-edge registers that the tree serves, without
# macros and clock gates, and their latency midway between early and late.
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if {[string match "*clkp*" [$master getName]] || [$master isBlock]} {
      continue
    }
    dict set found [get_full_name $pin] [pin_latency $pin]
  }
  return $found
}

proc pin_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late eq "-INF" || $early eq "INF"} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

source [file join [file dirname [info script]] report.tcl]
source [file join $::flow_dir .. scripts clock_session.tcl]
set_thread_count $::env(ROUTE_THREADS)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)
source $::env(SET_RC_TCL)

# PARASITICS
# The routed layout at the slow corner alone, as the clock-arrival check
# times it.
set spefs [extract_corners [file rootname $::env(PREVIOUS_DB)].def $::env(STAGE_DIR) {slow}]
read_spef [dict get $spefs slow]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM CLOCK ARRIVAL
# The clock-tree stage joins each SRAM gate to a tree net by placement
# parasitics. Routed, one side of the tree can come out faster than the
# estimate: with the netlist of 26ac1c2 the sample buffers' side arrived
# 0.3 to 0.4 ns earlier, and two SRAM clock pins lay 0.33 and 0.46 ns before
# the registers' mean at ss, beyond the 0.3 ns that the plan allows. A pin
# more than CLOCK_ECO_EARLY_NS early gets buffers in front of its gate's
# clock pin, one at a time, until it is not. A late pin is left to the check.
set block [ord::get_db_block]
set latencies [lsearch -all -inline -not -exact [dict values [register_latencies core_clk]] ""]
if {[llength $latencies] == 0} {
  error "clock_eco: no register latency of core_clk"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock_eco: core_clk mean arrival %.3f ns over %d registers" $mean [llength $latencies]]

proc clock_gate_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
    set cell [$driver getInst]
    if {[string match $::env(CLOCK_GATE_CELLS) [[$cell getMaster] getName]]} {
      return $cell
    }
    set input "NULL"
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm isInputSignal] && [$cell_iterm getSigType] ni {POWER GROUND}} {
        set input [$cell_iterm getNet]
      }
    }
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  }
  error "clock_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate"
}

set early {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    set latency [pin_latency $pin]
    if {$latency eq ""} {
      continue
    }
    set offset [expr {$latency - $mean}]
    puts [format "clock_eco: %s %+.3f ns from the mean" [get_full_name $pin] $offset]
    if {$offset < -$::env(CLOCK_ECO_EARLY_NS)} {
      lappend early [list $pin [clock_gate_of $iterm]]
    }
  }
}

# CLOCK SLEW
# A tree net whose slew at any load is within CLOCK_ECO_SLEW_NS of the 0.4 ns
# limit gets the next larger driver of its kind, so that sign-off's own
# extraction cannot put it over: the layout of 26ac1c2 gave a detector leaf
# buffer 0.398 ns.
set slow_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $::env(CLOCK_ECO_SIZES) $master] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $::env(CLOCK_ECO_SLEW_NS)} {
      puts [format "clock_eco: %s (%s) drives a slew of %.3f ns" [$inst getName] $master $worst]
      lappend slow_nets $inst
    }
  }
}

if {[llength $early] > 0 || [llength $slow_nets] > 0} {
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental

  set dbu [$block getDbUnitsPerMicron]
  foreach entry $early {
    lassign $entry pin gate
    set gate_pin [get_pins "[$gate getName]/$::env(CLOCK_GATE_CLOCK_PIN)"]
    lassign [$gate getLocation] x y
    set name [string map {. _ / _} [get_full_name $pin]]
    set offset [expr {[pin_latency $pin] - $mean}]
    for {set count 1} {$offset < -$::env(CLOCK_ECO_EARLY_NS) && $count <= $::env(CLOCK_ECO_BUFFERS)} {incr count} {
      insert_buffer -buffer_cell $::env(CLOCK_ECO_BUFFER) -load_pins $gate_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_sram_delay_${name}_$count -net_name clknet_sram_delay_${name}_$count
      set offset [expr {[pin_latency $pin] - $mean}]
      puts [format "clock_eco: %s %+.3f ns from the mean after %d buffers" [get_full_name $pin] $offset $count]
    }
  }

  foreach inst $slow_nets {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $::env(CLOCK_ECO_SIZES) $master]
    set larger [lindex $::env(CLOCK_ECO_SIZES) [expr {$index + 1}]]
    if {$larger eq "" || [string range $larger 0 end-2] ne [string range $master 0 end-2]} {
      puts "clock_eco: [$inst getName] has no larger driver of its kind"
      continue
    }
    replace_cell [get_cells [$inst getName]] $larger
    puts "clock_eco: [$inst getName] now $larger"
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES OF TOUCHED NETS
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "clock_eco: [dict size $touched] nets touched"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # ROUTE AND FILL
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def

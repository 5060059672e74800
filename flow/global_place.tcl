set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)
read_sdc $::env(SDC_FILE)
# The mode SDC holds the test ports by case analysis. Placement and repair
# leave them free, so that scan_en gets a buffer tree and no repair treats
# the scan data pins as unused.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
source $::env(SET_RC_TCL)
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The detector and report logic is dense in wires and gathers into a tight
# cluster at the east edge, where global routing overflowed. Padding its
# cells spreads it over more tracks.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(PLACE_PADDED_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates, buffers and inverters
# to its port, so that no chain mixes core_clk and reg_clk.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  # A falling-edge flop would have to lead its chain, which the order below
  # does not do.
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "[$inst getName]: no rising-edge clock pin"
  }
  set port [clock_port [$clock_pin getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {$port eq $::env(SCAN_CLOCK_CORE)} {
    lappend core_flops $entry
  } elseif {$port eq $::env(SCAN_CLOCK_REG)} {
    lappend reg_flops $entry
  } else {
    error "[$inst getName]: clock from '$port', neither $::env(SCAN_CLOCK_CORE) nor $::env(SCAN_CLOCK_REG)"
  }
}

# CHAIN ORDER
# Core flops are cut into columns of equal count from west to east. Each
# column is walked north in a serpentine over its west half and back south
# over its east half, so that both ends of the chain lie at the south edge
# with the scan ports.
set stripe $::env(SCAN_STRIPE)
proc serpentine {flops stripe northward} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int($y / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {!$northward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc loop_order {flops stripe} {
  set flops [lsort -index 1 -real $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $stripe 1] \
    [serpentine [lrange $flops $half end] $stripe 0]]
}

set core_flops [lsort -index 1 -real $core_flops]
set chains {}
set clocks {}
set core_count [llength $core_flops]
set core_chains $::env(SCAN_CHAINS_CORE)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last] $stripe]
  lappend clocks $::env(SCAN_CLOCK_CORE)
}
lappend chains [loop_order $reg_flops $stripe]
lappend clocks $::env(SCAN_CLOCK_REG)

# A synchronizer's first stage never drives a scan output: it trades places
# with the latest flop before it that is no first stage.
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {$last < 0} {
    error "empty scan chain"
  }
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::env(SYNC_FIRST_STAGE) [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain of synchronizer first stages only"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  lappend ordered $chain
}
set chains $ordered

# STITCH
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a cell that no longer drives anything, then its drivers in turn.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead [$iterm getInst]
        break
      }
    }
  }
}

set tie [$block findInst scan_data_tie]
$tie setDoNotTouch 0
[$block findNet scan_data_low] setDoNotTouch 0

set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $block [$inst findITerm Q] "scan_q_[$inst getId]"]
  }

  # The port was tied low in the netlist: its old driver goes.
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL"} {
    set old_name [$old getName]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead [$iterm getInst]
      }
    }
    set old [$block findNet $old_name]
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  puts $chain_file "chain $chain [lindex $clocks $chain] [llength $flops] [$scan_in getName] [$scan_out getName]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan: chain %d on %s, %d flops" $chain [lindex $clocks $chain] [llength $flops]]
}
close $chain_file

# SCAN PINS
# Each chain's ports move along the south edge to below its first and last
# flop, because the ports carry a delay of most of the period and a chain
# at the east end would otherwise return across the die. Each port takes
# the nearest met2 track that is clear of the other pins.
set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin] && ![string match scan_* [$bterm getName]]} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set track_pitch [expr {round(0.46 * $dbu)}]
set track_offset [expr {round(0.23 * $dbu)}]
set clearance [expr {3 * $track_pitch}]
proc free_track {x taken pitch offset clearance} {
  set base [expr {round(double($x - $offset) / $pitch)}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$base + $step}] [expr {$base - $step}]] {
      set track [expr {$offset + $candidate * $pitch}]
      set clear 1
      foreach other $taken {
        if {abs($other - $track) < $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $track
      }
    }
  }
  error "no free track near $x"
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $flops 0] [lindex $flops end]] {
    set box [$inst getBBox]
    set x [free_track [expr {([$box xMin] + [$box xMax]) / 2}] $taken $track_pitch $track_offset $clearance]
    lappend taken $x
    place_pin -pin_name $port -layer $::env(PIN_LAYER_VER) -location [list [expr {double($x) / $dbu}] 0] \
      -force_to_die_boundary
  }
}

set tie [$block findInst scan_data_tie]
remove_dead $tie
if {[$block findInst scan_data_tie] ne "NULL"} {
  error "scan data tie still has loads"
}

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

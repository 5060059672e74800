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
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set port [clock_port [$clock_pin getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $falling]
  if {$port eq $::env(SCAN_CLOCK_CORE)} {
    lappend core_flops $entry
  } elseif {$port eq $::env(SCAN_CLOCK_REG)} {
    lappend reg_flops $entry
  } else {
    error "[$inst getName]: clock from '$port', neither $::env(SCAN_CLOCK_CORE) nor $::env(SCAN_CLOCK_REG)"
  }
}

# CHAIN ORDER
# Core flops are cut into columns of equal count from west to east, and
# each column is walked in a serpentine from the south edge, where the scan
# ports sit. Falling-edge flops come first in their chain.
set stripe $::env(SCAN_STRIPE)
proc serpentine {flops stripe} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y falling
    set band [expr {int($y / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {1 - $falling}] $band $along $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

set core_flops [lsort -index 1 -real $core_flops]
set chains {}
set clocks {}
set core_count [llength $core_flops]
set core_chains $::env(SCAN_CHAINS_CORE)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $stripe]
  lappend clocks $::env(SCAN_CLOCK_CORE)
}
lappend chains [serpentine $reg_flops $stripe]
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

set tie [$block findInst scan_data_tie]
remove_dead $tie
if {[$block findInst scan_data_tie] ne "NULL"} {
  error "scan data tie still has loads"
}

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def

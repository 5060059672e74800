source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(THREADS)

# CORNERS
# The SRAM has a typical view only, which serves both corners.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(TEST_PORTS)]
source $::env(SET_RC_TCL)
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]
set_dont_use [concat $dont_use $::env(FLOW_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set approved [split [string trim [read [open $::env(APPROVED_CELLS)]]] "\n"]
foreach cell [list $::env(HOLD_CELL) $::env(TIE_CELL)] {
  if {[lsearch -exact $approved $cell] < 0} {
    error "$cell is not approved"
  }
}

# UNIT REGIONS
set block [ord::get_db_block]
drop_regions $block

# SRAM CLOCK GATES
# Each used SRAM clock pin is driven by a clock gate of its own. The tree
# builder would make the gate an ordinary sink and clock the macro one gate
# delay after the registers, so the gates leave the clock net while the tree
# is built and join it afterwards, each at a net that arrives early enough
# for its gate's delay. The stage stops unless it finds all of them.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] eq $::env(TIE_CELL)} {
      continue
    }
    if {![string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is driven by [$gate getName], not by a clock gate"
    }
    set clock_pin [$gate findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
    if {[[$clock_pin getNet] getName] ne $::env(MACRO_CLOCK)} {
      error "[$gate getName] is not on $::env(MACRO_CLOCK)"
    }
    $clock_pin disconnect
    lappend sram_gates [list $gate $clock_pin [$inst findITerm $pin]]
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates held off the tree"
if {[llength $sram_gates] != $::env(SRAM_CLOCK_GATES)} {
  error "found [llength $sram_gates] SRAM clock gates, expected $::env(SRAM_CLOCK_GATES)"
}

# CLOCK TREES
# The skew bound keeps the tree from spending skew on data paths, because the
# port registers and SRAM clock pins must sit close to the mean arrival.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW_NS) -apply_ndr none

# SRAM GATES ON THE TREE
# Each gate is clocked from the net of the free-running tree near it that
# arrives, at its sink pin nearest to the gate, closest to the registers'
# mean arrival less the gate's own delay, so that its macro pin lands near
# the mean. Taken from the parent net of the nearest leaf cell, the pins came
# out up to 0.8 ns late or 1.4 ns early, because the leaf cells hang off
# different levels of the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set total 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks $::env(MACRO_CLOCK)] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "no register of $::env(MACRO_CLOCK) has an arrival"
}
set mean [expr {$total / $count}]

set tree_nets {}
foreach net [$block getNets] {
  if {![string match "clknet_*_$::env(MACRO_CLOCK)" [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }

  # A net of a weak cell slows down under the gate's load and wire: one
  # driven by a clkbuf_1 put prof2a's pin 0.36 ns after the mean at ss.
  set strong 0
  foreach pattern $::env(SRAM_GATE_NET_DRIVERS) {
    if {[string match $pattern [[[$driver getInst] getMaster] getName]]} {
      set strong 1
    }
  }
  if {!$strong} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$found && [string is double -strict $arrival]} {
      lappend points [list $x $y $arrival]
    }
  }
  if {[llength $points] > 0} {
    lappend tree_nets [list $net $points]
  }
}
puts [format "cts: %d tree nets, register mean arrival %.3f ns" [llength $tree_nets] $mean]

# The sink pin of a net nearest to a place, with its distance and arrival
proc nearest_point {points x y} {
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best_distance {*}$best]
}

# A clock pin near the macro's edge toward the logic band gets its gate in
# the band, below or above the macro's corner. At the pin itself the gate
# stood in the channel beside the macro, and its clock, enable and scan
# enable crossed the channel's mouth, which then overflowed by one track.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
set reach [expr {$::env(SRAM_GATE_BAND_REACH) * $dbu}]
set inset [expr {$::env(SRAM_GATE_INSET) * $dbu}]
set clearance [expr {($::env(MACRO_HALO) + 3.0) * $dbu}]
proc gate_location {macro_pin} {
  upvar 1 die_middle die_middle reach reach inset inset clearance clearance
  lassign [$macro_pin getAvgXY] found x y
  set box [[$macro_pin getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 > $die_middle} {
    set band_edge [$box yMin]
    set band_y [expr {$band_edge - $clearance}]
  } else {
    set band_edge [$box yMax]
    set band_y [expr {$band_edge + $clearance}]
  }
  if {abs($y - $band_edge) > $reach} {
    return [list $x $y]
  }
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set band_x [expr {[$box xMin] + $inset}]
  } else {
    set band_x [expr {[$box xMax] - $inset}]
  }
  return [list $band_x $band_y]
}

# A pin far from the tree, such as the sample buffers' write clocks at the
# west edge, keeps its gate beside the tree and gets SRAM_FAR_BUFFERS buffers
# of the leaf cells' kind evenly along the gate's output wire. Unbuffered,
# 600 um of that wire gave the pin a slew of 0.62 ns at ss, and with one
# buffer prof1a's pin came 0.40 ns early, one tree level from 0.60 ns late.
set leaf_master [[[[lindex $tree_nets 0 0] getFirstOutput] getInst] getMaster]
foreach entry $tree_nets {
  if {[string match "clknet_leaf_*" [[lindex $entry 0] getName]]} {
    set leaf_master [[[[lindex $entry 0] getFirstOutput] getInst] getMaster]
    break
  }
}
set tree_points [dict create]
foreach tree $tree_nets {
  dict set tree_points [[lindex $tree 0] getName] [lindex $tree 1]
}

# A far pin's gate stands at its clock net. A gate farther than
# SRAM_GATE_NET_REACH from its net stands a third of the way from the net
# toward its own place, or two thirds where a candidate net is tried: with
# 210 um of wire ahead of its clock pin, prev's gate arrived 0.17 ns late and
# its macro pin 0.35 ns after the mean at ss, and with 195 um behind it,
# prof1b's pin saw a slew of 0.46 ns.
proc near_gate_locations {point_x point_y x y} {
  if {abs($point_x - $x) + abs($point_y - $y) > $::env(SRAM_GATE_NET_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return [list [list [expr {$point_x + ($x - $point_x) / 3.0}] [expr {$point_y + ($y - $point_y) / 3.0}]] \
      [list [expr {$point_x + ($x - $point_x) * 2.0 / 3.0}] [expr {$point_y + ($y - $point_y) * 2.0 / 3.0}]]]
  }
  return [list [list $x $y]]
}

set far_pins {}
set choices {}
foreach entry $sram_gates {
  lassign $entry gate clock_pin macro_pin
  lassign [gate_location $macro_pin] x y
  set nearest 1e18
  foreach tree $tree_nets {
    set nearest [expr {min($nearest, [lindex [nearest_point [lindex $tree 1] $x $y] 0])}]
  }
  set far [expr {$nearest > $::env(SRAM_GATE_TREE_REACH) * $dbu}]
  set wanted [expr {$mean - $::env(SRAM_GATE_DELAY_NS) - ($far ? $::env(SRAM_BUFFER_DELAY_NS) : 0.0)}]

  # Of the nets near the nearest, the one arriving closest to the wanted
  # time
  set candidates {}
  set limit [expr {$nearest + 2 * $::env(SRAM_GATE_TREE_REACH) * $dbu}]
  set wider [expr {$nearest + 4 * $::env(SRAM_GATE_TREE_REACH) * $dbu}]
  set others {}
  foreach tree $tree_nets {
    lassign $tree net points
    lassign [nearest_point $points $x $y] distance point_x point_y arrival
    set entry [list $net $arrival $distance $point_x $point_y [expr {abs($arrival - $wanted)}]]
    if {$distance <= $limit} {
      lappend candidates $entry
    } elseif {$distance <= $wider} {
      lappend others $entry
    }
  }
  set candidates [concat [lsort -real -index 5 $candidates] [lsort -real -index 5 $others]]
  lassign [lindex $candidates 0] parent arrival distance point_x point_y
  lappend choices [list $gate $clock_pin $macro_pin $arrival $parent $far [lindex [gate_location $macro_pin] 0] \
    [lindex [gate_location $macro_pin] 1]]
  if {$far} {
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    for {set index $::env(SRAM_FAR_BUFFERS)} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($::env(SRAM_FAR_BUFFERS) + 1)}]
      lappend far_pins [list $macro_pin $index [expr {$point_x + ($pin_x - $point_x) * $share}] \
        [expr {$point_y + ($pin_y - $point_y) * $share}]]
    }
  }

  if {$far} {
    set x $point_x
    set y $point_y
  } else {
    lassign [lindex [near_gate_locations $point_x $point_y $x $y] 0] x y
  }
  $clock_pin connect $parent
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s at (%.1f, %.1f) for %s/%s on %s, %.0f um away, arriving %.3f ns for %.3f ns" \
    [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$macro_pin getInst] getName] \
    [[$macro_pin getMTerm] getName] [$parent getName] [expr {$distance / double($dbu)}] $arrival $wanted]
}

# The buffers of a far pin go in from the pin back toward the gate, so each
# new one drives the one inserted before it.
foreach far $far_pins {
  lassign $far macro_pin index x y
  set name [string map {. _} "[[$macro_pin getInst] getName]_[[$macro_pin getMTerm] getName]"]
  if {$index == $::env(SRAM_FAR_BUFFERS)} {
    set loads [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
  } else {
    set loads [get_pins "clkbuf_sram_${name}_[expr {$index + 1}]*/A"]
  }
  insert_buffer -buffer_cell [$leaf_master getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_${name}_$index -net_name clknet_sram_${name}_$index
  puts [format "cts: buffer %d for %s at (%.1f, %.1f)" $index $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
detailed_placement

# TIMED CHOICE
# The estimate above leaves out the load of the gate and its wire on the net,
# which made one pin 0.36 ns late at the final layout. Each SRAM pin is timed
# with placement parasitics, and one more than SRAM_PIN_WINDOW_NS from the
# registers' mean tries the other candidate nets in turn and keeps the best.
# The nets are tried in the order of the offset that their arrival predicts,
# among those within eight times SRAM_GATE_TREE_REACH of the gate, and a net
# whose slew then exceeds SRAM_GATE_SLEW_NS at any of its pins, or at the
# gate's own output, is passed over: joined to far leaf nets, the gates gave
# 15 tree pins a slew of up to 0.57 ns at ss.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# A far pin's candidate net is tried with the pin's gate at that net and its
# buffers spread evenly from there to the pin. With the gate and buffers left
# at the first net, the wire back to a candidate up to 300 um away gave every
# candidate of sbuf1's write clock a slew above the limit, and the pin stayed
# 0.47 ns late at ss.
proc place_far_chain {gate macro_pin x y} {
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set name [string map {. _} "[[$macro_pin getInst] getName]_[[$macro_pin getMTerm] getName]"]
  set buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_sram_${name}_(\\d)" [$inst getName] -> index]} {
      dict set buffers $index $inst
    }
  }
  for {set index 1} {$index <= $::env(SRAM_FAR_BUFFERS)} {incr index} {
    set share [expr {double($index) / ($::env(SRAM_FAR_BUFFERS) + 1)}]
    if {![dict exists $buffers $index]} {
      error "no buffer $index for $name"
    }
    set buffer [dict get $buffers $index]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $share)}] [expr {round($y + ($pin_y - $y) * $share)}]
  }
}

proc gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$gate getName] has no output"
}

estimate_parasitics -placement
set moved 0
foreach choice $choices {
  lassign $choice gate clock_pin macro_pin first_arrival first_net far home_x home_y
  set pin [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
  set best_net [$clock_pin getNet]
  set best_location [$gate getLocation]
  set best_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set first_offset $best_offset
  set first_slew [expr {max([net_slew $best_net], [net_slew [gate_output $gate]])}]
  if {$first_slew > $::env(SRAM_GATE_SLEW_NS)} {
    set best_offset 1e9
  }
  if {abs($best_offset) > $::env(SRAM_PIN_WINDOW_NS)} {
    lassign [[$gate getBBox] xMin] gate_x
    set gate_y [[$gate getBBox] yMin]
    set predicted {}
    foreach tree $tree_nets {
      lassign $tree net points
      lassign [nearest_point $points $gate_x $gate_y] distance point_x point_y arrival
      if {$distance <= 8 * $::env(SRAM_GATE_TREE_REACH) * $dbu} {
        lappend predicted [list $net [expr {abs($first_offset + $arrival - $first_arrival)}]]
      }
    }
    set candidates [lmap entry [lrange [lsort -real -index 1 $predicted] 0 [expr {$::env(SRAM_GATE_TRIES) - 1}]] {
      lindex $entry 0
    }]
    set tries {}
    foreach net [concat [list $first_net] [lsearch -all -inline -not -exact $candidates $first_net]] {
      lassign [nearest_point [dict get $tree_points [$net getName]] $home_x $home_y] distance x y
      if {$far} {
        lappend tries [list $net $x $y]
      } else {
        foreach location [near_gate_locations $x $y $home_x $home_y] {
          lappend tries [list $net {*}$location]
        }
      }
    }
    foreach try [lrange $tries 1 end] {
      lassign $try net x y
      if {$far} {
        place_far_chain $gate $macro_pin $x $y
      } else {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
      }
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set slew [expr {max([net_slew $net], [net_slew [gate_output $gate]])}]
      lassign [$gate getLocation] x y
      puts [format "cts:   %s on %s: %+.3f ns, slew %.3f ns, gate at (%.1f, %.1f)" [get_full_name $pin] \
        [$net getName] $offset $slew [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {$slew <= $::env(SRAM_GATE_SLEW_NS) && abs($offset) < abs($best_offset)} {
        set best_net $net
        set best_offset $offset
        set best_location [$gate getLocation]
      }
    }
    if {$far} {
      place_far_chain $gate $macro_pin {*}$best_location
    } else {
      $gate setLocation {*}$best_location
    }
    if {$best_offset == 1e9} {
      set best_net $first_net
      set best_offset $first_offset
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    estimate_parasitics -placement
    set moved 1
  }
  puts [format "cts: %s %+.3f ns from the mean on %s (first choice %+.3f ns, slew %.3f ns)" \
    [get_full_name $pin] $best_offset [$best_net getName] $first_offset $first_slew]
}
if {$moved} {
  detailed_placement
}

# PROPAGATED CLOCKS
# The mode SDC is read again once the tree stands, so that the port delays
# take their reference pins at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(TEST_PORTS)]
estimate_parasitics -placement
report_clock_skew -digits 3

# SETUP AND HOLD
# Hold is repaired with the scan enable free, so that shift paths along the
# chains get their delay cells too. Every delay cell but the hold cell is
# already on the don't-use list.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
stage_report $::env(STAGE_DIR) "clock tree, placement parasitics"

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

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

# SRAM CLOCK PINS
# The tree builder clocks the SRAMs on a branch of their own, some 2.3 ns
# ahead of the registers. Their clock pins leave the clock net while the
# tree is built. Each then gets a leaf cell of its own beside the nearest
# register leaf, on the same parent net, which puts it within the leaves'
# skew of the mean arrival and adds no load to the registers' leaves.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $::env(MACRO_CLOCK)} {
      $iterm disconnect
      lappend sram_clocks $iterm
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# CLOCK TREES
# The skew bound keeps the tree from spending skew on data paths, because the
# port registers and SRAM clock pins must sit close to the mean arrival.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW_NS) -apply_ndr none

# SRAM LEAF CELLS
proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

set dbu [$block getDbUnitsPerMicron]
set leaf_pins {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*_$::env(MACRO_CLOCK)" [$net getName]]} {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend leaf_pins [list $net $x $y]
      }
    }
  }
}
if {[llength $leaf_pins] == 0} {
  error "no leaf nets of $::env(MACRO_CLOCK)"
}

foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_pins {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_cell ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_cell [$leaf_iterm getInst]
    }
  }
  set parent [[signal_iterm $leaf_cell 0] getNet]
  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set name "clkbuf_sram_[string map {. _} $macro]_$pin"
  set cell [odb::dbInst_create $block [$leaf_cell getMaster] $name]
  set output [odb::dbNet_create $block "clknet_sram_[string map {. _} $macro]_$pin"]
  $output setSigType CLOCK
  [signal_iterm $cell 0] connect $parent
  [signal_iterm $cell 1] connect $output
  $iterm connect $output
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s beside %s, %.0f um from its nearest pin" $macro $pin $name \
    [$leaf_cell getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
foreach iterm $sram_clocks {
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  foreach supply [$cell getITerms] {
    if {[$supply getSigType] in {POWER GROUND} && [$supply getNet] eq "NULL"} {
      error "[$cell getName] is not on its supplies"
    }
  }
}
detailed_placement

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

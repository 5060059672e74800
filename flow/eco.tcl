source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(ROUTE_THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)
source $::env(SET_RC_TCL)

# PARASITICS
# The sign-off run's own extraction, where one is given, so that the repair
# sees the misses that sign-off reports. They are read ahead of the
# constraints, whose port budgets take the clock arrival that the timer reads
# when they are set.
if {$::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_FAST)
} else {
  set spefs [extract_corners [file rootname $::env(PREVIOUS_DB)].def $::env(STAGE_DIR) {slow fast}]
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(TEST_PORTS)]
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]
set_dont_use [concat $dont_use $::env(FLOW_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# PLACES BEFORE THE REPAIR
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
# Small margins: the change mends misses and leaves met ends alone.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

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
set removed 0
foreach name [array names before] {
  if {[lindex $before($name) 0] ni $::env(FILL_CELLS) && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $removed cells removed, [dict size $touched] nets touched"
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

# The final stage times the result afresh, without the parasitics read here.
write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def

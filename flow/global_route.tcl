source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(TEST_PORTS)]
source $::env(SET_RC_TCL)
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]
set_dont_use [concat $dont_use $::env(FLOW_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# Set here and not before placement, because the placer reads them too and
# inflates its cells by them.
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# The router goes on with overflow that its layers' reserve can take, so the
# congestion report is read instead. The first route only gives repair its
# parasitics, so its overflow is printed and the stage goes on. Detailed
# routing starts only from a final route with no more than
# GRT_OVERFLOW_GCELLS gcells over the reserve, none by more than a track.
# The report also lists edges whose usage only equals their capacity; those
# are counted apart and do not stop the flow. Where no edge reaches its
# capacity the router writes no report, so the stage's log is checked after
# the stage for the router's own congestion table of the final route.
# A route that stores no congestion markers writes the markers of an earlier
# route into its report, so those are removed first: the final route once
# reported the incremental route's single gcell while its own table showed
# none over.
proc route_without_overflow {name report strict} {
  file delete -force $report
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_report_file $report -verbose
  set entries 0
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set entries [regexp -all {violation type} $text]
    set usages [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $usages] != 3 * $entries} {
      error "global route: [expr {[llength $usages] / 3}] of $entries entries of $report give capacity and usage"
    }
    set worst 0
    foreach {whole capacity usage} $usages {
      if {$usage > $capacity} {
        incr overflow
        set worst [expr {max($worst, $usage - $capacity)}]
      }
    }
    if {$strict && ($overflow > $::env(GRT_OVERFLOW_GCELLS) || $worst > 1)} {
      error "global route: $overflow gcells over capacity, up to $worst tracks, see $report"
    }
  }
  puts "global_route: $name route: $overflow gcells over capacity, [expr {$entries - $overflow}] gcell edges at capacity"
}
route_without_overflow first $::env(STAGE_DIR)/congestion.rpt 0

# REPAIR ON GLOBAL ROUTES
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ANTENNAS
# The SRAM view gives its inputs a gate area, so nets into the macros are
# repaired too.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# FINAL ROUTE
# Repair and diodes leave the incremental routes with a few gcells over
# capacity. Routing all nets again gives the guides for detailed routing.
route_without_overflow final $::env(STAGE_DIR)/congestion_final.rpt 1

estimate_parasitics -global_routing
stage_report $::env(STAGE_DIR) "global route, global-route parasitics"

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

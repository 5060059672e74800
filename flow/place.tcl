source [file join [file dirname [info script]] regions.tcl]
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
set_dont_use [concat $dont_use $::env(FLOW_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set approved [split [string trim [read [open $::env(APPROVED_CELLS)]]] "\n"]
if {[lsearch -exact $approved $::env(TIE_CELL)] < 0 || [lsearch -exact $approved $::env(PORT_BUFFER)] < 0} {
  error "tie or port buffer cell is not approved"
}

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_tie_fanout $::env(TIE_CELL)/$::env(TIE_LO_PORT)
repair_tie_fanout $::env(TIE_CELL)/$::env(TIE_HI_PORT)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)

# DETAILED PLACEMENT
# Tie cells abutting some cells break npc.2, so they get a site of room on
# each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
adopt_region_cells [ord::get_db_block] $::env(REGION_ADOPT_MARGIN)
detailed_placement

# Legalization stretches a few nets past their slew limit. A second repair
# mends them, and its buffers are legalized in turn.
estimate_parasitics -placement
repair_design
adopt_region_cells [ord::get_db_block] $::env(REGION_ADOPT_MARGIN)
detailed_placement
check_placement -verbose

# CHECKS
# Every cell must be on both supplies, and every macro inside the core.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
  }
}

# TIMING
# Functional mode again, as sign-off times it.
set_case_analysis 0 [get_ports $::env(TEST_PORTS)]
estimate_parasitics -placement
set worst [sta::format_time [sta::worst_slack_cmd max] 3]
set total [sta::format_time [sta::total_negative_slack_cmd max] 3]
set report $::env(STAGE_DIR)/timing.rpt
set summary [format "worst slack %.3f ns, total negative slack %.3f ns, target %.2f ns: %s" \
  $worst $total $::env(SETUP_TARGET_NS) [expr {$worst >= $::env(SETUP_TARGET_NS) ? "met" : "missed"}]]
set channel [open $report w]
puts $channel "ss_100C_1v60, func mode, ideal clocks, placement parasitics"
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: $summary"
report_design_area

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
write_verilog $::env(STAGE_DIR)/srch.v

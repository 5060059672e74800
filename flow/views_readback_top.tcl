source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(THREADS)

require_files $::env(TECH_LEF) $::env(SC_LEF) $::env(VIEWS_LEF) $::env(VIEWS_LIB) $::env(VIEWS_MODEL) \
  $::env(VIEWS_NETLIST) $::env(VIEWS_SDC)
set work $::env(VIEWS_WORK)
file mkdir $work

# WRAPPER
# A top level that holds one srch, with every port of the block's netlist
# brought out under its own name, and one wire from the west edge to the
# east edge that must go round the block.
set channel [open $::env(VIEWS_NETLIST)]
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[llength $ports] && [regexp {^\s*(wire|sky130|\\|endmodule)} $line]} {
    break
  }
}
close $channel
if {![llength $ports]} {
  error "no port declarations in $::env(VIEWS_NETLIST)"
}
set wrapper $work/srch_chip.v
set channel [open $wrapper w]
puts $channel "module srch_chip (cross_west, cross_east, [join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel " $direction $range $name;"
}
puts $channel " input cross_west;"
puts $channel " output cross_east;"
puts $channel " assign cross_east = cross_west;"
puts $channel " srch u_srch ("
puts $channel [join [lmap port $ports { format "  .%s(%s)" [lindex $port 2] [lindex $port 2] }] ",\n"]
puts $channel " );"
puts $channel "endmodule"
close $channel

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_liberty $::env(VIEWS_MODEL)
read_verilog $wrapper
link_design srch_chip

# PINS OF THE THREE VIEWS
set master [[ord::get_db] findMaster srch]
if {$master eq "NULL"} {
  error "the abstract has no macro srch"
}
set errors 0
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] $mterm
}
set library_cell [get_lib_cells */srch]
if {[llength $library_cell] != 1} {
  error "the timing model has no single cell srch"
}
set netlist_bits {}
foreach port $ports {
  lassign $port direction range name
  if {$range eq ""} {
    dict set netlist_bits $name $direction
  } else {
    lassign [split [string trim $range {[]}] :] high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set netlist_bits "$name\[$bit\]" $direction
    }
  }
}
dict for {name direction} $netlist_bits {
  if {![dict exists $lef_pins $name]} {
    puts "pin $name of the netlist is not in the abstract"
    incr errors
  } elseif {[string tolower [[dict get $lef_pins $name] getIoType]] ne $direction} {
    puts "pin $name is [[dict get $lef_pins $name] getIoType] in the abstract and $direction in the netlist"
    incr errors
  }
  set library_pin [get_lib_pins -quiet */srch/$name]
  if {[llength $library_pin] != 1} {
    puts "pin $name of the netlist is not in the timing model"
    incr errors
  } elseif {[get_property $library_pin direction] ne $direction} {
    puts "pin $name is [get_property $library_pin direction] in the timing model and $direction in the netlist"
    incr errors
  }
}
foreach library_pin [get_lib_pins */srch/*] {
  if {![dict exists $netlist_bits [get_name $library_pin]]} {
    puts "pin [get_name $library_pin] of the timing model is not in the netlist"
    incr errors
  }
}
dict for {name mterm} $lef_pins {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {![dict exists $netlist_bits $name]} {
    puts "pin $name of the abstract is not in the netlist"
    incr errors
  }
}
foreach {name type} {VPWR POWER VGND GROUND} {
  if {![dict exists $lef_pins $name] || [[dict get $lef_pins $name] getSigType] ne $type} {
    puts "the abstract has no $type pin $name"
    incr errors
  }
}
if {$errors} {
  error "$errors pins disagree between the abstract, the timing model and the netlist"
}
puts "pins agree: [dict size $netlist_bits] signal pins in the netlist, abstract and timing model"

# FLOORPLAN
# The block sits in a die with a margin on every side, and each top-level
# pin is put on the die edge that faces the block's own pin.
set margin $::env(VIEWS_TOP_MARGIN)
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] -site $::env(ROW_SITE)
source $::env(TRACKS_TCL)
set block [ord::get_db_block]
set instance [$block findInst u_srch]
$instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM

set sides {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [list left $x] [list right [expr {[$master getWidth] - $x}]] \
    [list bottom $y] [list top [expr {[$master getHeight] - $y}]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  dict lappend sides $side [$mterm getName]
}
dict for {side names} $sides {
  set_io_pin_constraint -pin_names [get_ports $names] -region $side:*
  puts "[llength $names] block pins face the $side edge"
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports cross_west] -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [get_ports cross_east] -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

# ROUTING TO THE BLOCK PINS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $work/route_drc.rpt
if {[file size $work/route_drc.rpt] > 0} {
  error "the top-level wires to the block pins break design rules, see $work/route_drc.rpt"
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "net [$net getName] is not routed"
    incr open
  }
}
if {$open} {
  error "$open top-level nets are not routed"
}
puts "routed [llength [$block getNets]] top-level nets to the block pins with no violation"

# NO ROUTE OVER THE BLOCK
# A wire between pins on either side of the block that stays off it is at
# least as long as the way round its nearer edge.
set west [[$block findBTerm cross_west] getBBox]
set east [[$block findBTerm cross_east] getBBox]
set outline [$instance getBBox]
set west_y [expr {([$west yMin] + [$west yMax]) / 2}]
set east_y [expr {([$east yMin] + [$east yMax]) / 2}]
set shortest [expr {abs([$east xMin] - [$west xMax]) + min(
  abs($west_y - [$outline yMin]) + abs($east_y - [$outline yMin]),
  abs($west_y - [$outline yMax]) + abs($east_y - [$outline yMax]))}]
set length [[[$block findNet cross_west] getWire] getLength]
puts [format "the wire across the block is %.1f um long, the way round it at least %.1f um" \
  [ord::dbu_to_microns $length] [ord::dbu_to_microns $shortest]]
if {$length < $shortest} {
  error "a top-level wire crosses the block"
}

# TIMING AGAINST THE MODEL
# Only the clocks, port budgets and design-wide settings apply at the top
# level. The model's checks at its inputs hold the block's derates, but its
# arcs to the outputs don't, so the top level derates them as it derates its
# own cells. The bounds on the reset wires stay inside the block. False paths
# between the clocks at a port, such as those of a free scan_en, apply at the
# block's pins as well.
set boundary {
  create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_load
  set_input_delay set_output_delay set_max_transition set_false_path
}
set channel [open $::env(VIEWS_SDC)]
set kept {}
foreach line [split [read $channel] "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in $boundary && ![regexp {get_cells|get_pins|get_nets|get_lib_cells} $line]} {
    lappend kept $line
  }
}
close $channel
set channel [open $work/boundary.sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $work/boundary.sdc
write_port_slacks $::env(VIEWS_PORT_TIMING) [lsearch -all -inline -not -glob [timed_ports] cross_*] u_srch/

# SCAN ENABLE AGAINST ITS CHECK
# The model is timed as the scan-enable check times the netlist: the
# project's drivers on every input, clock pins included, and the check's own
# budget from its reference registers, which it measured with those drivers.
# Each pin is judged against its own clock, as in the check.
if {[info exists ::env(VIEWS_SCAN_ENABLE_CHECK)] && $::env(VIEWS_SCAN_ENABLE_CHECK) ne ""} {
  require_files $::env(VIEWS_SCAN_ENABLE_CHECK) $::env(VIEWS_DRIVERS) $::env(VIEWS_CLOCK_DRIVERS)
  set port_name $::env(VIEWS_SCAN_ENABLE_PORT)
  set port [get_ports $port_name]
  set channel [open $::env(VIEWS_SCAN_ENABLE_CHECK)]
  set report [read $channel]
  close $channel
  if {![regexp -line {^input budget: (\S+) ns after the mean clock arrival, minimum (\S+) ns$} $report -> late_ns early_ns]} {
    error "no input budget in $::env(VIEWS_SCAN_ENABLE_CHECK)"
  }
  set references [regexp -all -inline -line {^reference of (\S+): \S+, (\S+) to (\S+) ns$} $report]
  if {[llength $references] / 4 != [llength [all_clocks]]} {
    error "$::env(VIEWS_SCAN_ENABLE_CHECK) gives no reference for every clock"
  }

  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $port
  }
  source $::env(VIEWS_DRIVERS)
  source $::env(VIEWS_CLOCK_DRIVERS)
  set add {}
  foreach {line clock early late} $references {
    set_input_delay -clock $clock -max [expr {$late + $late_ns}] {*}$add $port
    set_input_delay -clock $clock -min [expr {$early + $early_ns}] {*}$add $port
    set add -add_delay
  }

  array set need {}
  array set hold {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
      set launch [get_name [$end startpoint_clock]]
      set capture [get_name [$end target_clk]]
      if {$launch ne $capture} {
        continue
      }
      if {$side eq "max"} {
        set value [expr {([$end data_arrival_time] - [$end data_required_time] + [$end target_clk_time]) * 1e9}]
        if {![info exists need($capture)] || $value > $need($capture)} {
          set need($capture) $value
        }
      } else {
        set value [expr {[$end slack] * 1e9}]
        if {![info exists hold($capture)] || $value < $hold($capture)} {
          set hold($capture) $value
        }
      }
    }
  }
  # One line a clock: CLOCK NEED HOLD, with a dash where the model has no path.
  set channel [open $::env(VIEWS_SCAN_ENABLE_TIMING) w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set figures {}
    foreach table {need hold} {
      lappend figures [expr {[info exists ${table}($clock)] ? [format %.4f [set ${table}($clock)]] : "-"}]
    }
    puts $channel "$clock [join $figures]"
    puts "$port_name on $clock in the model: capture edge needed [lindex $figures 0] ns, hold slack [lindex $figures 1] ns"
  }
  close $channel
}

source [file join [file dirname [info script]] scan_twin.tcl]
set_thread_count $::env(THREADS)

# READ
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design srch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]

# CORE SIZE
# Flops are counted at their scan twins' area because the swap follows the
# floorplan and the utilization target holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $db [$master getName] $dont_use]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(ROW_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The outline is the frozen one of the plan, so that a new synthesis can't
# move it; the utilization that it gives is printed and checked later.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: %d flops counted as scan flops" $flop_count]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, total %.0f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.2f, utilization %.1f%% (target %s%%)" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $::env(CORE_UTILIZATION)]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2)" $die_width $die_height \
  [expr {$die_width * $die_height}]]

initialize_floorplan -site $::env(ROW_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# MACROS
# Each SRAM is told by the role in its hierarchical name. Rows run west to
# east, and every top edge sits on the grid that routed on this kit.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend macros $inst
  }
}
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set grid $::env(MACRO_GRID)
set grid_offset $::env(MACRO_GRID_OFFSET)
set inset $::env(MACRO_EDGE_INSET)
set north_top [expr {floor(($core_ury - $inset - $grid_offset) / $grid) * $grid + $grid_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {round(($core_lly + $inset + $macro_height - $grid_offset) / $grid) * $grid + $grid_offset}]
set south_y [expr {$south_top - $macro_height}]
set band [expr {$north_y - $south_top}]

# The west column holds the sample buffers. The other columns are packed at
# the least spacing against the east end, which keeps a share of the width
# for the detector and report logic.
set spacing $::env(MACRO_SPACING)
set west_x [expr {$core_llx + $::env(MACRO_WEST_INSET)}]
set east_edge [expr {$core_urx - $::env(MACRO_EAST_SHARE) * $core_width}]
set north_roles [lmap item $::env(MACRO_NORTH) {lindex [split $item :] 0}]
set south_roles [lmap item $::env(MACRO_SOUTH) {lindex [split $item :] 0}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Column of each role: the first of a row is west, the rest end at the east
# edge. Columns step by the macro width and spacing rounded up to the met4
# pitch, so that every gap keeps the spacing after snapping.
set pitch 0.92
set column_step [expr {ceil(($macro_width + $spacing) / $pitch) * $pitch}]
set east_x [expr {floor(($east_edge - $macro_width) / $pitch) * $pitch}]
array set column_x {}
foreach roles [list $north_roles $south_roles] {
  set count [llength $roles]
  for {set index 0} {$index < $count} {incr index} {
    set role [lindex $roles $index]
    if {$index == 0} {
      set column_x($role) [snap $west_x $pitch]
    } else {
      set column_x($role) [expr {$east_x - ($count - 1 - $index) * $column_step}]
    }
  }
}

array set role_inst {}
foreach inst $macros {
  set tokens [regexp -all -inline {[A-Za-z0-9]+} [$inst getName]]
  set found {}
  foreach role [concat $north_roles $south_roles] {
    if {[lsearch -exact $tokens $role] >= 0} {
      lappend found $role
    }
  }
  if {[llength $found] != 1} {
    error "macro [$inst getName] matches roles {$found}"
  }
  if {[info exists role_inst($found)]} {
    error "two macros for role $found"
  }
  set role_inst($found) $inst
}

foreach item [concat $::env(MACRO_NORTH) $::env(MACRO_SOUTH)] {
  lassign [split $item :] role orient
  if {![info exists role_inst($role)]} {
    error "no macro for role $role"
  }
  set y [expr {[lsearch -exact $north_roles $role] >= 0 ? $north_y : $south_y}]
  set x $column_x($role)
  set inst $role_inst($role)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-7s %-4s %9.2f %9.2f %9.2f %9.2f  %s" $role $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
puts [format "floorplan: logic band %.2f um between the rows" $band]

proc macro_edge {inst side} {
  set box [$inst getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$box $side]) / $dbu}]
}

# CHANNELS
# The placer would fill the channels between macros with logic, and global
# routing then overflows at their mouths. Soft blockages keep gpl out and
# still let repair buffers in.
proc soft_blockage {block dbu x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
# Each blockage reaches CHANNEL_MOUTH_DEPTH into the logic band as well,
# because the sequencer's and register file's wires and the tree's buffers
# crowd the mouth of the channel between prev and prof2a.
set mouth $::env(CHANNEL_MOUTH_DEPTH)
foreach roles [list $north_roles $south_roles] side {north south} {
  for {set index 1} {$index < [llength $roles] - 1} {incr index} {
    set left $role_inst([lindex $roles $index])
    set right $role_inst([lindex $roles [expr {$index + 1}]])
    set low [macro_edge $left yMin]
    set high [macro_edge $left yMax]
    if {$side eq "north"} {
      set low [expr {$low - $mouth}]
    } else {
      set high [expr {$high + $mouth}]
    }
    soft_blockage $block $dbu [macro_edge $left xMax] $low [macro_edge $right xMin] $high
  }
}

# The east region's cells south and north of the band reach it round the
# outer corners of prof1b and prof2b, which overflowed on the vertical layers.
# A square at each of those corners is kept clear in the same way.
set corner $::env(ROW_END_CORNER)
foreach roles [list $north_roles $south_roles] side {north south} {
  set last $role_inst([lindex $roles end])
  set x [macro_edge $last xMax]
  if {$side eq "north"} {
    set y [macro_edge $last yMin]
  } else {
    set y [macro_edge $last yMax]
  }
  soft_blockage $block $dbu $x [expr {$y - $corner}] [expr {$x + $corner}] [expr {$y + $corner}]
}

# The band-side west corner of the second north macro (prev) takes the
# vertical wires to its port-0 pins and those climbing to the register pins,
# and overflowed by one track once its clock gate and the STTD's gated
# registers stood there. It is kept clear in the same way.
set second $role_inst([lindex $north_roles 1])
set x [macro_edge $second xMin]
set y [macro_edge $second yMin]
soft_blockage $block $dbu [expr {$x - $corner}] [expr {$y - $corner}] [expr {$x + $corner}] $y

# The strip between the north row and the die edge carries the wires from
# the register pins east and west. Cells that gpl spreads into it, with the
# repair buffers on their long nets, overflowed its top gcells at the mouth of
# the channel between prev and prof2a, so the strip is kept clear above every
# north macro and channel but the register pins' own.
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach span [list [lrange $north_roles 0 0] [lrange $north_roles 1 end]] {
  set left $role_inst([lindex $span 0])
  set right $role_inst([lindex $span end])
  soft_blockage $block $dbu [macro_edge $left xMin] [macro_edge $left yMax] [macro_edge $right xMax] $die_top
}

# HALOS AND TAPS
# The halo is a hard placement blockage as well as a gap in the rows, so
# that global placement leaves no cell on a macro edge for the legalizer to
# carry away.
set halo $::env(MACRO_HALO)
foreach inst $macros {
  odb::dbBlockage_create $block \
    [expr {round(([macro_edge $inst xMin] - $halo) * $dbu)}] [expr {round(([macro_edge $inst yMin] - $halo) * $dbu)}] \
    [expr {round(([macro_edge $inst xMax] + $halo) * $dbu)}] [expr {round(([macro_edge $inst yMax] + $halo) * $dbu)}]
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
set north_first $role_inst([lindex $north_roles 0])
set north_second $role_inst([lindex $north_roles 1])
set south_first $role_inst([lindex $south_roles 0])
set south_second $role_inst([lindex $south_roles 1])
set band_low [macro_edge $south_first yMax]
set band_high [macro_edge $north_first yMin]

set clock_x [snap [expr {$die_width / 2.0}] 0.46]
set clock_x [expr {$clock_x + 0.23}]
place_pin -pin_name $::env(PIN_CENTRE_SOUTH) -layer $::env(PIN_LAYER_VER) \
  -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports $::env(PINS_WEST)] \
  -region [format "left:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names [get_ports $::env(PINS_EAST)] \
  -region [format "right:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names [get_ports $::env(PINS_NORTH)] \
  -region [format "top:%.2f-%.2f" [macro_edge $north_first xMax] [macro_edge $north_second xMin]]
set_io_pin_constraint -pin_names [get_ports $::env(PINS_SOUTH)] \
  -region [format "bottom:%.2f-%.2f" [macro_edge $south_first xMax] [macro_edge $south_second xMin]]
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

# REGIONS
# Inclusive regions hold a unit's cells in its part of the die and let other
# cells in, because repair buffers join no group and the legalizer would
# push them out of an exclusive fence.
# The legalizer takes no overlapping regions, so the relay boxes are cut out
# of the unit boxes around them.
proc cut_holes {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        lappend next $piece
        continue
      }
      set mx1 [expr {max($x1, $hx1)}]
      set mx2 [expr {min($x2, $hx2)}]
      foreach candidate [list [list $x1 $y1 $mx1 $y2] [list $mx2 $y1 $x2 $y2] \
          [list $mx1 $y1 $mx2 [expr {max($y1, $hy1)}]] [list $mx1 [expr {min($y2, $hy2)}] $mx2 $y2]] {
        lassign $candidate cx1 cy1 cx2 cy2
        if {$cx2 > $cx1 && $cy2 > $cy1} {
          lappend next $candidate
        }
      }
    }
    set pieces $next
  }
  return $pieces
}

proc unit_region {block dbu name type box patterns {holes {}}} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach piece [cut_holes $box $holes] {
    lassign $piece x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  lassign $box x1 y1 x2 y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no cell matches {$patterns}"
  }
  puts [format "floorplan: region %-10s %5d cells  %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
}

set prev $role_inst(prev)
set energy_west $role_inst([lindex $north_roles 2])
set energy_east $role_inst([lindex $north_roles end])
set west_end [macro_edge $north_first xMax]

set relay_master [$db findMaster [scan_twin $db sky130_fd_sc_hd__dfrtp_1 $dont_use]]
set relay_area [expr {double([$relay_master getWidth]) * [$relay_master getHeight] / $dbu / $dbu}]
set relay_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] $::env(RELAY_FIRST)]]
set relay_side [expr {ceil(sqrt($relay_count * $relay_area / $::env(RELAY_FENCE_DENSITY)) / $row_height) * $row_height}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set relay_low [expr {$core_lly + floor(($band_middle - $relay_side / 2.0 - $core_lly) / $row_height) * $row_height}]
set relay_high [expr {$relay_low + $relay_side}]

set relay_boxes {}
foreach {name share pattern} [list relay1 [expr {1.0 / 3}] $::env(RELAY_FIRST) relay2 [expr {2.0 / 3}] $::env(RELAY_SECOND)] {
  set centre [expr {$core_llx + $share * $core_width}]
  set x1 [expr {$core_llx + round(($centre - $relay_side / 2.0 - $core_llx) / $site_width) * $site_width}]
  set box [list $x1 $relay_low [expr {$x1 + $relay_side}] $relay_high]
  unit_region $block $dbu $name INCLUSIVE $box $pattern
  lappend relay_boxes $box
}
unit_region $block $dbu west INCLUSIVE [list $core_llx $core_lly $west_end $core_ury] \
  $::env(REGION_WEST) $relay_boxes
unit_region $block $dbu correlator INCLUSIVE \
  [list $west_end $core_lly [macro_edge $prev xMin] $band_high] $::env(REGION_CORRELATOR) $relay_boxes
unit_region $block $dbu sttd INCLUSIVE \
  [list [macro_edge $prev xMin] $core_lly [macro_edge $prev xMax] $band_high] $::env(REGION_STTD) $relay_boxes
# The detector and report logic is dense in wires, so the east region also
# takes the east end of the band between the last profile banks.
set east_x [macro_edge $energy_east xMax]
set east_band_x [expr {$core_llx + round(($east_x - $::env(REGION_EAST_BAND) - $core_llx) / $site_width) * $site_width}]
unit_region $block $dbu energy INCLUSIVE \
  [list [macro_edge $energy_west xMin] $band_low $east_band_x $band_high] \
  $::env(REGION_ENERGY) $relay_boxes
unit_region $block $dbu east INCLUSIVE \
  [list $east_x $core_lly $core_urx $core_ury] $::env(REGION_EAST) $relay_boxes
if {$::env(REGION_EAST_BAND) > 0} {
  odb::dbBox_create [$block findRegion east] [expr {round($east_band_x * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($band_high * $dbu)}]
  puts [format "floorplan: region east also %.1f %.1f %.1f %.1f" $east_band_x $band_low $east_x $band_high]
}

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# SAVE
write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def

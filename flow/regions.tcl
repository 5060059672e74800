# The legalizer keeps every cell that is no member of a region out of it,
# while the placer and the repair steps put free cells and new buffers
# there. Each such cell joins the group of the region it stands in, so
# that legalization leaves it in place. A cell within the margin of a
# region joins it too: the placer leaves some on the edge of a macro, and
# the legalizer would carry them over the macro to the next free row.
proc adopt_region_cells {block margin_um} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach reach [list 0 $margin] {
      set found "NULL"
      foreach box $boxes {
        lassign $box x1 y1 x2 y2 group
        if {$x >= $x1 - $reach && $x < $x2 + $reach && $y >= $y1 - $reach && $y < $y2 + $reach} {
          set found $group
          break
        }
      }
      if {$found ne "NULL"} {
        $found addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted free cells joined the region they stand in or touch"
}

# Clock and repair buffers join no group, and the legalizer keeps cells that
# are no members out of inclusive regions. Left in place after placement, the
# regions leave the tree builder room only between them.
proc drop_regions {block} {
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
  }
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  puts "regions: $count removed"
}

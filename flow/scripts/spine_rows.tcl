# the spine's rows beside the partitions, closed to placement and legalization
# The spine carries the vertical runs of the crossing buses and the table bus between the channels. Cells
# that the global placer put in it beside a partition, such as tenant table entries and their match
# gates, had their nets run straight across the west partition to the west strip at the same height: in
# the global route of e410a86, 718 of the 838 nets that crossed a partition horizontally, where no
# horizontal track is free, joined the spine to a strip (runs/top_route.rst). Rows given back right after
# global placement took the cells that the placer had left over the partitions, table bus registers among
# them, and their nets crossed the east partition instead (32,734 overflow after 5 iterations).
#
# SPINE_ROWS = hide, before global placement: the spine's rows beside the partitions are taken out and
# written into a property of the block, so global placement and legalization keep every cell out of
# them. The power grid was built on the full rows, so their rails and tap cells stay.
# SPINE_ROWS = restore, before the clock tree: the rows come back for clock, repair and hold buffers,
# and each repeater in a strip whose net reaches a pin on the spine's side of a partition row, with no
# channel inside the net's box, moves into the spine at its height. Placement's buffering puts
# repeaters along a Steiner tree that ignores the partitions, and legalization had left such repeaters
# for the east partitions' input pins in the west strip.
# A placement blockage would not serve: the global placer counted the blockages' whole area into each
# channel band's region and stopped (GPL-0301, utilization 597%).
proc ::spine_rows_run {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set columns {}
  set row_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cobia_part"} {
      set box [$inst getBBox]
      dict set columns [$box xMin] [$box xMax]
      dict set row_spans [$box yMin] [$box yMax]
    }
  }
  if {[dict size $columns] != 2 || [dict size $row_spans] != 4} {
    error "spine_rows: partitions stand in [dict size $columns] columns and [dict size $row_spans] rows, expected 2 and 4"
  }
  lassign [lsort -integer [dict keys $columns]] west_left east_left
  set west_right [dict get $columns $west_left]
  set east_right [dict get $columns $east_left]
  if {$::env(SPINE_ROWS) eq "hide"} {
    set saved {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $west_right || [$box xMax] > $east_left} {
        continue
      }
      set beside 0
      dict for {bottom top} $row_spans {
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
          set beside 1
        }
      }
      if {!$beside} {
        continue
      }
      lassign [$row getOrigin] x y
      lappend saved [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
    if {![llength $saved]} {
      error "spine_rows: no row in the spine beside the partitions"
    }
    # the rows' tap and end cells go with them, since the legalizer's check fails on a cell off every row
    set cells {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $west_right || [$box xMax] > $east_left} {
        continue
      }
      set beside 0
      dict for {bottom top} $row_spans {
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
          set beside 1
        }
      }
      if {!$beside} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
    set property [odb::dbStringProperty_find $block spine_cells]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block spine_cells $cells
    set property [odb::dbStringProperty_find $block spine_rows]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block spine_rows $saved
    utl::info FLW 41 [format "spine: %d rows from %.3f to %.3f um beside the partitions closed to placement, with %d tap and end cells" \
      [llength $saved] [expr {$west_right / double($micron)}] [expr {$east_left / double($micron)}] [llength $cells]]
    return
  }
  if {$::env(SPINE_ROWS) ne "restore"} {
    error "spine_rows: SPINE_ROWS is '$::env(SPINE_ROWS)', expected hide or restore"
  }

  # the rows come back
  set property [odb::dbStringProperty_find $block spine_rows]
  if {$property eq "NULL"} {
    error "spine_rows: the block holds no closed spine rows"
  }
  set saved [$property getValue]
  foreach entry $saved {
    lassign $entry name site_name x y orient direction count spacing
    set site ""
    foreach lib [[ord::get_db] getLibs] {
      set found [$lib findSite $site_name]
      if {$found ne "NULL"} {
        set site $found
        break
      }
    }
    if {$site eq "" || [odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing] eq "NULL"} {
      error "spine_rows: row $name could not be restored"
    }
  }
  odb::dbProperty_destroy $property
  set property [odb::dbStringProperty_find $block spine_cells]
  if {$property eq "NULL"} {
    error "spine_rows: the block holds no closed spine cells"
  }
  set cells [$property getValue]
  foreach entry $cells {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set inst [expr {$master eq "NULL" ? "NULL" : [odb::dbInst_create $block $master $name]}]
    if {$inst eq "NULL"} {
      error "spine_rows: cell $name ($master_name) could not be restored"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  odb::dbProperty_destroy $property
  global_connect
  utl::info FLW 44 "spine: [llength $saved] rows and [llength $cells] tap and end cells restored before the clock tree"

  # channel bands: the heights free of partitions
  set bands {}
  set low [[$block getDieArea] yMin]
  foreach bottom [lsort -integer [dict keys $row_spans]] {
    lappend bands [list $low $bottom]
    set low [dict get $row_spans $bottom]
  }
  lappend bands [list $low [[$block getDieArea] yMax]]
  set spine_x [expr {($west_right + $east_left) / 2}]
  set spine_half [expr {($east_left - $west_right) / 2}]

  # A pin on the spine's side: in the spine, or on a partition edge that faces it.
  set moved_total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match INV* $name] || [$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # only repeaters in the west or east strip, beside a partition row
      if {$x > $west_left && $x < $east_right} {
        continue
      }
      set in_band 0
      foreach band $bands {
        lassign $band b0 b1
        if {$y > $b0 && $y < $b1} {
          set in_band 1
        }
      }
      if {$in_band} {
        continue
      }
      set blocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set obox [$other getBBox]
          set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
          set oy [expr {([$obox yMin] + [$obox yMax]) / 2}]
          if {abs($ox - $spine_x) > $spine_half + 200} {
            continue
          }
          # no channel band inside the box of the two pins
          set open 0
          foreach band $bands {
            lassign $band b0 b1
            if {$b1 > min($y, $oy) && $b0 < max($y, $oy)} {
              set open 1
            }
          }
          if {!$open} {
            set blocked 1
          }
        }
      }
      if {$blocked} {
        lappend moves $inst
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach inst $moves {
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$spine_x - [[$inst getMaster] getWidth] / 2}] $ly
    }
    incr moved_total [llength $moves]
    utl::info FLW 45 "spine: pass $pass, [llength $moves] repeaters moved from a strip into the spine beside the pins they serve"
  }
  if {$moved_total} {
    detailed_placement
  }
}
::spine_rows_run

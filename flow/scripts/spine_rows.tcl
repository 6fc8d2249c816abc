# the spine's rows beside the partitions, hidden from the global placer
# The spine carries the vertical runs of the crossing buses and the table bus between the channels. Cells
# that the global placer put in it beside a partition, such as tenant table entries and their match
# gates, had their nets run straight across the west partition to the west strip at the same height: in
# the global route of e410a86, 718 of the 838 nets that crossed a partition horizontally, where no
# horizontal track is free, joined the spine to a strip (runs/top_route.rst). Before global placement
# (SPINE_ROWS = hide) the rows in the spine beside each partition row are taken out, and after it
# (SPINE_ROWS = restore) they come back as they were, so that repair, clock tree and hold buffers of the
# crossing buses can still stand beside the partitions' pins. Without the rows afterwards, such buffers
# were legalized into the west strip and their nets crossed the partitions again. A placement blockage
# would not serve: the global placer counted the blockages' whole area into each channel band's region
# and stopped (GPL-0301, utilization 597%).
# a procedure, so that its variables stay out of the hook's scope, which later hooks share
proc ::spine_rows_run {} {
  global spine_rows
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {$::env(SPINE_ROWS) eq "hide"} {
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
    set spine_left [dict get $columns $west_left]
    set spine_right $east_left
    set spine_rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} {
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
      lappend spine_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
    if {![llength $spine_rows]} {
      error "spine_rows: no row in the spine beside the partitions"
    }
    utl::info FLW 41 [format "spine: %d rows from %.3f to %.3f um beside the partitions hidden from global placement" \
      [llength $spine_rows] [expr {$spine_left / double($micron)}] [expr {$spine_right / double($micron)}]]
  } elseif {$::env(SPINE_ROWS) eq "restore"} {
    if {![info exists spine_rows] || ![llength $spine_rows]} {
      error "spine_rows: no hidden rows to restore"
    }
    foreach entry $spine_rows {
      lassign $entry name site x y orient direction count spacing
      if {[odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing] eq "NULL"} {
        error "spine_rows: row $name could not be restored"
      }
    }
    utl::info FLW 44 "spine: [llength $spine_rows] rows restored after global placement"
    set spine_rows {}
  } else {
    error "spine_rows: SPINE_ROWS is '$::env(SPINE_ROWS)', expected hide or restore"
  }
}
::spine_rows_run

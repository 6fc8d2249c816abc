# macro placement by query

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set halo $::env(MACRO_ROWS_HALO_X)

# the one macro whose master and instance name match, or every one in index order
proc macros_matching {master_pattern name_pattern {count 1}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros: expected $count of $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# x on the site grid, y on the pin layer's track pitch, so that every pin meets a track
proc place_at {inst x y orient grid_x grid_y} {
  set x [expr {round($x / $grid_x) * $grid_x}]
  set y [expr {round($y / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# macros stacked downwards from top, two halos apart
proc stack_down {insts x top orient halo} {
  foreach inst $insts {
    lassign [macro_size $inst] width height
    place_at $inst $x [expr {$top - $height}] $orient 0.054 0.048
    set top [expr {$top - $height - 2 * $halo}]
  }
}

if {$::env(DESIGN_NAME) eq "cobia_part"} {
  # Columns from west to east, each macro facing the channel whose logic it reads: lookahead copy (pins
  # east) | front-end channel | node descriptors (pins west), low bitmap and transitions (pins east) |
  # loop channel | high bitmap and transitions (pins west), extraction copy (pins east) | extraction
  # channel | extract programs (pins west). R0 leaves the pins on the west edge, MY turns them east.
  set west_zone 9.72
  set front_end 13.5
  set loop 21.5
  set extraction 13.5
  set top [expr {$core_top - $halo}]

  set look [macros_matching fakeregfile_64x64 *u_look_* 4]
  set node [macros_matching fakeram7_256x32 *u_node*]
  set bitmap_lo [macros_matching fakeram_256x128 *u_bitmap_lo*]
  set bitmap_hi [macros_matching fakeram_256x128 *u_bitmap_hi*]
  set trans_lo [macros_matching fakeram_256x64 *u_trans_lo*]
  set trans_hi [macros_matching fakeram_256x64 *u_trans_hi*]
  set extr [macros_matching fakeregfile_64x64 *u_extr_* 4]
  set program [macros_matching fakeram7_64x256 *u_program*]

  set x [expr {$core_left + $west_zone}]
  stack_down $look $x $top MY $halo
  set x [expr {$x + [lindex [macro_size [lindex $look 0]] 0] + $front_end}]

  place_at $node $x [expr {$top - 80}] R0 0.054 0.048
  set x [expr {$x + [lindex [macro_size $node] 0] + $halo}]
  stack_down [list $bitmap_lo $trans_lo] $x $top MY $halo
  set x [expr {$x + [lindex [macro_size $bitmap_lo] 0] + $loop}]

  stack_down [list $bitmap_hi $trans_hi] $x $top R0 $halo
  set x [expr {$x + [lindex [macro_size $bitmap_hi] 0] + $halo}]
  stack_down $extr $x $top MY $halo
  set x [expr {$x + [lindex [macro_size [lindex $extr 0]] 0] + $extraction}]

  # The program memory sits at the south end, so that the vector registers and the output logic above it
  # form one region by the output pins. Placed halfway up, it split them, and every move to a vector
  # bank north of it and south of it crossed its corners, where global route overflowed.
  place_at $program $x [expr {$core_bottom + $halo}] R0 0.054 0.048
} else {
  # Partitions in two columns and four rows, u_part2r west and u_part2r+1 east in row r, row 0 north,
  # all R0. Origins sit on the common pitch of M4, M5 and M6 so that the partitions' pins and straps
  # stay on the top's tracks.
  set die [$block getDieArea]
  set die_top [expr {[$die yMax] / double($micron)}]
  set channel $::env(TOP_CHANNEL)
  for {set index 0} {$index < 8} {incr index} {
    set partition [macros_matching cobia_part "u_part$index"]
    lassign [macro_size $partition] width height
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$::env(TOP_WEST_STRIP) + $column * ($width + $channel)}]
    set y [expr {$die_top - $::env(TOP_NORTH_STRIP) - ($row + 1) * $height - $row * $channel}]
    place_at $partition $x $y R0 0.192 0.192
  }
}

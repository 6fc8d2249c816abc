# power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set top_level [expr {$::env(DESIGN_NAME) ne "cobia_part"}]
define_pdn_grid -name core -voltage_domains CORE -pins [expr {$top_level ? "M9" : "M6"}]

# rails and straps of both levels
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The partition's M5 straps are wider. A probe of the sign-off command's drop script on the routed
# partition, its grid redrawn, gave a worst drop of 1.41% with 0.12 um straps, 0.95% with 0.216 um, 0.58%
# with the memories' own straps as well, and 0.40% once the memory clock buffers stood on a strap
# (cts_post.tcl; runs/partition_grid.rst).
if {$top_level} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
} else {
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4 -offset 0.3
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: M4 supply pins under straps of their own on M5, at a third of the core straps' pitch, joined to M6
# The core's straps alone fed each memory through few single M4-M5 cuts (runs/partition_grid.rst).
define_pdn_grid -name memories -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.096 -pitch 1.62 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

if {$top_level} {
  # M7 straps: a VSS and a VDD strap beside the middle of every partition
  # The drop analysis draws each partition's current at the middle of its M6 supply pins, so the pitch
  # divides the distance between the two partition columns' middles and the straps stand 0.544 um either
  # side of it. With the straps 4 um off the middle, the pins' own run added 11 mV (runs/top_grid.rst).
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cobia_part"} {
      set box [$inst getBBox]
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    }
  }
  set middles [lsort -unique -real $middles]
  if {[llength $middles] != 2} {
    error "pdn: expected two partition columns, found middles at $middles"
  }
  set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]
  set span [expr {[lindex $middles 1] - [lindex $middles 0]}]
  set strap_pitch [expr {$span / round($span / 5.4)}]
  set strap_offset [expr {fmod([lindex $middles 0] - 0.544 - $core_x, $strap_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset $strap_offset \
    -starts_with GROUND

  # M8 and M9 mesh, at most width
  # At a 8 um pitch every 16 um bump pad covers two stripes of its rail.
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions: M6 supply pins under the M7 straps
  # The halo is half the rows' halo, so that the core straps reach the rail at the edge of the first row
  # beside a partition. With the full halo that rail was fed only from the ends of its channel (71 mV).
  define_pdn_grid -name partitions -macro -cells cobia_part -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_X) / 2}]]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

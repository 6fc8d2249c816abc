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
  # top straps and mesh
  # Vias at the default cut pitch break the V6 and V8 spacing rules, so both connections set their own.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions: M6 supply pins under the M7 straps
  define_pdn_grid -name partitions -macro -cells cobia_part -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

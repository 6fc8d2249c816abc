# global route set-up of the top
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# the layer above the partitions
# The global router blocks a macro's layer that has a blocked layer below it and the top routing layer
# above it, so with M7 the top routing layer, it takes M7 away over the partitions, where the top needs
# it for every vertical run. M8 joins the router's range for the top, behind an obstruction over the
# whole die that leaves it no capacity, and grt_post.tcl restores the range and removes the obstruction
# before detailed routing.
set block [ord::get_db_block]
set die [$block getDieArea]
set above [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getUpperLayer]
set above [$above getUpperLayer]
odb::dbObstruction_create $block $above [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$above getName]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-[$above getName]
utl::info FLW 32 "global route: [$above getName] in range behind an obstruction over the die"

# clock nets without their non-default rule
# With overflow left, the global router takes the non-default rule off a few clock nets in the congested
# gcells and starts its extra iterations again, round after round (three rounds of 15 iterations, 12
# minutes each, in the run of 7138814). The rule, double spacing on the tree's root nets, goes from every
# net before the global route instead.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 46 "global route: $ndr_nets nets lose their non-default rule"

# resources of the top's upper layers
# The top's cells have their pins on M1 to M3, so the 15% that fastroute.tcl holds back for pin access
# serves M4 to M7 only as margin. The global route's overflow lies in one place, the west strip at 350 to
# 450 um and the edge of u_part2 beside it, by one or two tracks a gcell; with 5% held back on M4 to M7
# it fell from 3,130 to 1,570 and setup from -826.6 to -331.5 ps (grt-top-25 against grt-top-30).
set_global_routing_layer_adjustment M4-M7 0.05
utl::info FLW 55 "global route: 5% of M4 to M7 held back"

# after the top's global route: the routing range back to MAX_ROUTING_LAYER, without the obstruction
# that grt_pre_top.tcl laid over the layer above it
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "grt_post: $removed obstructions above $::env(MAX_ROUTING_LAYER), expected 1"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# no global route may use a layer above the range
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      incr above
    }
  }
}
utl::info FLW 33 "global route: $above guides above $::env(MAX_ROUTING_LAYER)"

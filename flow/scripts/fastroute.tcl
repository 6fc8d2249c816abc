# global route resources
# The first partition route used under a third of the tracks and overflowed by one track in a few gcells
# of M5 in the extraction channel, with the platform's 25% held back on every layer. 15% is held back
# instead, as the router suggested.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

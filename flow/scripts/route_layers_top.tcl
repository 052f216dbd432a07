# ROUTING LAYERS
# The top routes M2 to M7. The chip keeps a third of the M7 tracks over the
# block for its own port-to-port routes, so M7 loses that share on top of
# the usual adjustment.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M7 0.5
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

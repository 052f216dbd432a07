# ROUTING LAYERS
# The top routes M2 to M7. The chip's third of the M7 tracks is held by
# routing blockages (m7_stripes_top.tcl), so M7 takes the usual adjustment
# in the rest. Halving M7's capacity on top of the blockages, as the first
# trial did, left the router about a third of the M7 tracks.
source $::env(FRA_ROOT)/flow/scripts/m7_stripes_top.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# The 86 west nets cross the channel between the west planes on Metal3 and Metal5, the only
# horizontal layers there. Both derated by 0.3, the channel's 27.9 um held about 80 of them, and its
# mouth at the west pins overflowed. Metal5 carries a tenth of the wiring elsewhere, so it keeps
# most of its tracks.
set_global_routing_layer_adjustment Metal5 0.1

# Over the SRAMs only TopMetal1 runs upright, and the buses between the alpha banks' channel and the
# lanes cross the store stack on it. With Metal3 at 0.2 and Metal4 and TopMetal1 at 0.15, the
# overflow after the tree fell from 1,778 to 974 edges at the same placement (run C3).
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Top routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of Metal2 for pin access. Metal3 to Metal5 keep all their
# tracks, because the exchange and coefficient buses need them in the band
# below the tables. With Metal3 at 0.3 the placed top overflowed in global
# routing, and with Metal4 and Metal5 at 0.15 the repair's buffers overflowed
# the band by one or two tracks and stopped the step (GRT-0232, run route-07).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0

# Top routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of Metal2 for pin access. Metal3 keeps all its tracks, because
# the exchange and coefficient buses need them in the band below the tables:
# at 0.3 the placed top overflowed in global routing.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

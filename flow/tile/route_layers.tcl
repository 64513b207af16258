# Routing layers and the global route's reserves, for the global route stage and for each round
# of the post-route repair, whose changed nets take their guides from a global route of their own.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5-M7 0.1

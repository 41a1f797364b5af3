# Layer capacity for global routing

# Metal2 and Metal3 carry most pin access and the Metal5 straps take part of Metal5, so the
# lower layers are derated more than the upper ones.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

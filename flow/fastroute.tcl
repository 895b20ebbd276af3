# Global routing layers

# Reserve more of Metal2 and Metal3, where the cells' pins crowd, than of
# the layers above. Detailed routing then takes less than half the time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

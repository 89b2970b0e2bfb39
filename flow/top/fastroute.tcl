# LAYER ADJUSTMENTS
# The spine's long buses make horizontal tracks the scarce resource, so
# Metal3 keeps four fifths of its tracks here, against half in the slice.
# Metal2 still keeps the largest share free for pin access.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Signal and clock trunk layers
# Clock nets above the leaf buffers are held to the trunk layers, leaf nets route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# M1 carries the cells' own pins, so the router is given little of it.
set_global_routing_layer_adjustment M1 0.8
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# Slice global routing layers

# Lower the layer adjustment
# The slice uses under a quarter of its routing, but the stock 0.25 left a
# few gcells overflowing where the banks' read data leave their channels.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

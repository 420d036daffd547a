# Global routing layers and capacity

# The platform keeps 25% of every layer's tracks back. With that, nine gcells in the decoder's
# centre stayed one track over after 60 extra iterations, and the router proposed 12%, so the
# engine keeps 20% back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

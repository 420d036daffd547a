# Global routing capacity

# The platform keeps 25% of every layer's tracks back. With that, nine gcells in the decoder's
# centre stayed one track over after 60 extra iterations, and the router proposed 12%, so the
# engine keeps 20% back. The floorplan step stores the platform's setting, so this is set again
# ahead of global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

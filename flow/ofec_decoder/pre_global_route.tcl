# Clock nets on M4 to M7

# The strips' trees would otherwise take M2 and M3, whose resistance is two to four times that of
# the layers that the trunk and the clock estimates assume.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# CLOCK LAYERS
# Clock nets route on M4 and above, where the tree's wire estimate was made.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# CLOCK LAYERS
# Clock nets keep to the layers that the tree's wire estimate assumed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

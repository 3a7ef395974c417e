# Before global routing

# Clock nets on the upper layers, as the tree was estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(EQM_CLOCK_LAYERS)

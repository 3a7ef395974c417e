# Before global routing

# Clock nets on the upper layers, as the tree was estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(EQM_CLOCK_LAYERS)

# Top: the middle channel is the only way east and west, and the platform's
# derating of 25% on every layer leaves it short of tracks. M4 and up carry no
# cell pins, so the detailed router can use more of their tracks than of M2 and M3.
if {[info exists ::env(EQM_UPPER_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(EQM_UPPER_LAYER_ADJUSTMENT)
}

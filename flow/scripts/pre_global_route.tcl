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

# Top: the clock nets lose their double-spacing rule. With it, the router took
# the rule off a few nets after every ten rounds and ran ten more, for over an
# hour, because the channel stays congested at the taps (record 014).
if {[info exists ::env(EQM_CLOCK_NDR_OFF)]} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 750 "Non-default rules taken off $cleared nets"
}

# Top: the clk_core trunk is routed first, along the channel's upper layers on
# a wide rule, and the signal nets are then routed around it. Routed with the
# rest, it took the channel's detours and reached the slices 90 to 115 ps later
# than the placement estimate (record 016).
if {[info exists ::env(EQM_TRUNK_WIDE_LAYERS)]} {
  source [file join [file dirname [info script]] top_trunk_route.tcl]
}

# Top: nothing changes the design between the flow's incremental starts and
# ends after global routing, since its repair is skipped and no power is
# recovered. Run, they stop on the congestion that the first route was allowed
# to leave (GRT-0116), so they are left out.
if {[info exists ::env(EQM_SKIP_INCREMENTAL_ROUTE)] && [info commands ::eqm_global_route] eq ""} {
  rename ::global_route ::eqm_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 751 "Incremental global route left out: $args"
      return
    }
    ::eqm_global_route {*}$args
  }
}

# clk_core trunk, routed before the signal nets

# The slice gaps are blocked first, so that the trunk keeps out of them too
source [file join [file dirname [info script]] top_gap_block.tcl]
# and the repeaters of nets across a slice row move beside a gap
if {[info exists ::env(EQM_CROSS_LATERAL_MAX)]} {
  source [file join [file dirname [info script]] top_gap_cross.tcl]
}

set block [ord::get_db_block]

# Trunk nets: from each slice's clock pin back through the trunk's buffers to
# the first stage after the port. The port's own net is left to the flow's
# route: routed here, it reached the three stages beside the west end but not
# the port pin on M4 at the die's edge, and detailed routing counted no
# violation for the open (record 019, found by signoff's lvs).
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eqm_slice"} {
    continue
  }
  set net [[$inst findITerm clk_core] getNet]
  while {$net ne "NULL" && $net ni $trunk_nets} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    lappend trunk_nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 770 "Trunk net [$net getName] has no driver"
    }
    set net [[$driver findITerm A] getNet]
  }
}
set trunk_names [lmap net $trunk_nets {$net getName}]
utl::info FLW 771 "Trunk nets: [join $trunk_names]"

# The rule on the layers that carry the trunk's runs (EQM_TRUNK_WIDE_LAYERS,
# M6 and M7), at the technology's minimum width and twice its minimum
# spacing, and twice the minimum spacing on M4 and M5. A wider wire meets two of the
# technology's tables: M6 and M7 allow only 0.032, 0.16, 0.288, 0.416 and
# 0.544 um (LEF58_WIDTHTABLE), and the spacing table asks 0.072 um beside any
# wire wider than 0.033 um. At 0.064 um record 024's top had 14 M6.W.3 and 14
# M7.W.3 markers in the deck; at 0.16 um record 025's top had none, but 50 M6
# spacing markers in sign-off's routing check, where the flow's router put
# other nets 0.032 um from the wide wires and reported no violation. A
# minimum-width wire takes neither table. No wide rule goes on M4 and M5,
# where the router could not keep the joints of wide wires and vias
# rectangular (LEF58_RECTONLY).
create_ndr -name clock_trunk -width [list $::env(EQM_TRUNK_WIDE_LAYERS) $::env(EQM_TRUNK_WIDE_WIDTH)] \
  -spacing [list $::env(EQM_TRUNK_SPACED_LAYERS) *2 $::env(EQM_TRUNK_WIDE_LAYERS) $::env(EQM_TRUNK_WIDE_SPACING)]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}

# Global and detailed route of the trunk alone
pin_access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(EQM_TRUNK_LAYERS)
set_nets_to_route $trunk_names
global_route -verbose
detailed_route -no_pin_access -droute_end_iter $::env(EQM_TRUNK_ROUTE_ITERATIONS) -verbose 1
report_wire_length -net $trunk_names -detailed_route -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(EQM_CLOCK_LAYERS)

# The router keeps its list of nets to route for the rest of the session, so
# every other net joins it for the flow's own global route. That route leaves
# the trunk's wires in place and counts them as used tracks.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    grt::add_net_to_route $net
  }
}

# The flow's estimate after global routing gives the trunk nets no wire, since
# their wires are the detailed router's and global routing leaves them alone:
# on commit 9103430's top the root stage's load read 5.7 fF there and 33.2 fF
# extracted, and the trunk's stages took 1.5 to 2.2 times their estimated
# delay once routed. Every register behind the trunk so looks up to 64.5 ps
# early to the repair after global routing, and its hold buffers on the arm
# inputs, which count from such a register, made their setup miss by 51.7 ps
# in sign-off. The repair's hold margin for the rest of this stage is -1000
# ps, far enough below zero that it adds no hold buffer; hold stays with the
# repair after the tree, on the tree step's estimate.
set ::env(HOLD_SLACK_MARGIN) -1000
utl::info FLW 784 "Hold margin of the repair after global routing: $::env(HOLD_SLACK_MARGIN) ps"

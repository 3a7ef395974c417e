# Before the clock tree

source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set port_net [$block findNet clk_core]
set cts_args [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(EQM_CTS_BUFFERS) -root_buf [lindex $::env(EQM_CTS_BUFFERS) 0]]
if {[info exists ::env(EQM_CTS_CLUSTER_SIZE)]} {
  lappend cts_args -sink_clustering_size $::env(EQM_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(EQM_CTS_CLUSTER_DIAMETER)
}

# Slice: the regional gate sits just inside the clock pin, on the pin's net
# alone. The registers on the ungated branch hang on a buffer beside it, and the
# tree builder builds only the gated and the ungated branch.
if {[info exists ::env(EQM_REGIONAL_GATE)]} {
  set gate [$block findInst $::env(EQM_REGIONAL_GATE)]
  $gate swapMaster [[ord::get_db] findMaster $::env(EQM_REGIONAL_GATE_CELL)]
  set pin_box [[$block findBTerm clk_core] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_y [[$block getCoreArea] yMin]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $row_y
  $gate setPlacementStatus PLACED

  set gate_clock [$gate findITerm CLK]
  set ungated_loads {}
  foreach iterm [$port_net getITerms] {
    if {$iterm ne $gate_clock} {
      lappend ungated_loads $iterm
    }
  }
  set ungated_master [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)]
  set row_height [[$gate getMaster] getHeight]
  set ungated_net [clock_buffer clk_core_ungated $ungated_master $pin_x [expr {$row_y + 2.5 * $row_height}] $port_net]
  move_loads $ungated_loads $ungated_net
  detailed_placement
  $gate setPlacementStatus FIRM
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend cts_args -clk_nets [list [$ungated_net getName] [$gated_net getName]]

  # SRAM clock pins stay off the nets that the tree builder sees. It would give
  # them a macro tree of their own, two stages deep against the registers' four,
  # and its latency balancing finds no path in this tree (CTS-0179), so the
  # SRAMs came 216 to 267 ps after the pin against 229 to 240 ps at most gated
  # flops. post_cts.tcl hangs them on the register tree.
  set ::sram_clock_loads [dict create]
  foreach net [list $ungated_net $gated_net] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend ::sram_clock_loads [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
}

# Top: slice clock pins leave the net, so the tree builder clocks only the top's
# own registers. The trunk to the slices is added after the tree.
if {[info exists ::env(EQM_TRUNK_CELL)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eqm_slice"} {
      [$inst findITerm clk_core] disconnect
    }
  }
}
set ::env(CTS_ARGS) $cts_args

# Clock nets are routed on the upper layers, whose resistance is a third of the
# platform's clock estimate.
set_wire_rc -clock -layer $::env(EQM_CLOCK_RC_LAYER)

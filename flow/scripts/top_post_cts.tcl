# Top, after the tree: the shared post-tree hook, then a second repair with the
# checks that the functional SDC leaves to sign-off's other mode and to its
# extraction

source [file join [file dirname [info script]] post_cts.tcl]

# The chains are reordered by clock leaf after the tree (scan_order.tcl), so
# their new nets, and the scan enable's, were never seen by placement's
# repair_design. On record 019's first routed top 74 pins were over the 320 ps
# slew limit at SS, the worst at scan inputs (805 ps) and scan enable pins.
# Repair also splits every signal net longer than EQM_MAX_WIRE_LENGTH (um). On
# record 023's top, sign-off read 370 to 430 ps of slew at SS (320 ps allowed)
# at the far end of nets of 170 to 190 um between the middle channel and the
# port strips, each driven by a BUFx16f that repair had judged strong enough on
# the platform's wire estimate: the routed wires' resistance, not the driver,
# sets that slew.
estimate_parasitics -placement
log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) \
  -max_wire_length $::env(EQM_MAX_WIRE_LENGTH)

# clk_ring root delay. The ring's 151 registers saw the scan clock at 81.6 ps
# against a mean of 313.8 ps at the slow corner (record 021), so shift mode's
# output hold at the ring outputs took 139 to 205 HB4xp67 beside the ring pins,
# where the west end is densest, and detailed routing stalled there. A chain
# of delay buffers between the clk_ring pin and its tree lifts the ring
# registers to EQM_RING_LATENCY at the slow corner. The ring's ports count from
# its own mean in the functional SDC, and its crossings are bounded without
# clock latency, so only shift mode sees the change.
set block [ord::get_db_block]
set ring_net [$block findNet clk_ring]
set ring_loads {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_loads $iterm
  }
}
set ring_pins {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ring_pins $pin
  }
}
# The chain starts at the tree's root, not at the pin: a first stage beside the
# pin takes the long wire off the port's weak driver and made the ring earlier
# on the wider west end.
lassign [[[lindex $ring_loads 0] getInst] getLocation] ring_x ring_y
delay_branch clk_ring_delay [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)] $ring_net $ring_loads \
  $ring_pins $::env(EQM_RING_LATENCY) $ring_x $ring_y
detailed_placement

# clk_dma gated branches. The tree builder clocks a gate's clock pin as early
# as a register's. On clk_dma it made the gated registers the early ones: on
# record 026's second top, at SS on the estimate after the tree, the gated
# leaves of the MSI-X and EQE output units read 222 to 258 ps, and the ungated
# ones 274 to 303 ps. Flat timing read 84.9 ps of clk_dma skew after routing
# (80 allowed), from u_msix.pending[148] to u_reset.u_core_in_dma_sync.stage1.
# Each clk_dma gate whose registers' mean is more than EQM_LEAF_TOLERANCE below
# the ungated registers' mean gets a chain of delay buffers ahead of its clock
# pin, up to that mean.
set dma_register_pins [dict create]
foreach pin [all_registers -clock clk_dma -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set dma_register_pins [get_full_name $pin] $pin
  }
}
set dma_gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk_dma] >= 0} {
    lappend dma_gates [$block findInst [get_full_name $cell]]
  }
}
set dma_gated [dict create]
foreach gate $dma_gates {
  set pins [gated_pins $gate $dma_register_pins]
  if {[llength $pins] > 0} {
    dict set dma_gated [$gate getName] $pins
  }
}
set dma_ungated {}
set dma_gated_names [dict create]
dict for {name pins} $dma_gated {
  foreach pin $pins {
    dict set dma_gated_names [get_full_name $pin] 1
  }
}
dict for {name pin} $dma_register_pins {
  if {![dict exists $dma_gated_names $name]} {
    lappend dma_ungated $pin
  }
}
if {[dict size $dma_gated] == 0 || [llength $dma_ungated] == 0} {
  utl::error FLW 785 "clk_dma balance: [dict size $dma_gated] gates with registers and [llength $dma_ungated] ungated registers"
}
refresh_timing
set dma_target [mean_arrival $dma_ungated]
set dma_delayed 0
dict for {name pins} $dma_gated {
  set mean [mean_arrival $pins]
  puts [format "clk_dma balance: %s, %d registers at %.1f ps, ungated mean %.1f ps" $name [llength $pins] $mean $dma_target]
  if {$mean < $dma_target - $::env(EQM_LEAF_TOLERANCE)} {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    delay_branch clk_dma_gate${dma_delayed}_delay [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)] \
      [$clock_pin getNet] [list $clock_pin] $pins 0 $gate_x [expr {$gate_y + [ord::microns_to_dbu 1.0]}] $dma_ungated
    incr dma_delayed
  }
}
puts "clk_dma balance: $dma_delayed of [dict size $dma_gated] gates delayed"
detailed_placement

# A hold uncertainty on a clock pin. OpenSTA takes every uncertainty of a pin
# that has one of its own from the pin alone, so a pin given only -hold is
# timed for setup with none; the pin therefore gets its clock's setup
# uncertainty from the functional SDC too. Until record 029 it got -hold
# alone, and the flow read the setup paths into the SRAMs and the late
# registers 30 ps better than sign-off did: on record 029's first top, built
# from commit d416a39, the ECO ahead of fill read +24.3 ps of setup where
# sign-off read -0.3 ps at u_eq_producer.u_eq_base_ram's addr_in[4].
proc pin_hold_uncertainty {hold pins} {
  set sdc [open $::env(EQM_SDC)]
  set setup [dict create]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set_clock_uncertainty -setup (\S+) \[get_clocks (\S+)\]} $line -> value clock]} {
      dict set setup $clock $value
    }
  }
  close $sdc
  set by_value [dict create]
  foreach pin $pins {
    set value ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $setup $name]} {
        utl::error FLW 787 "No setup uncertainty for $name in $::env(EQM_SDC)"
      }
      if {$value eq "" || [dict get $setup $name] > $value} {
        set value [dict get $setup $name]
      }
    }
    if {$value eq ""} {
      utl::error FLW 788 "No clock reaches [get_full_name $pin]"
    }
    dict lappend by_value $value $pin
  }
  dict for {value group} $by_value {
    set_clock_uncertainty -setup $value $group
    set_clock_uncertainty -hold $hold $group
  }
}

# Hold at the SRAM pins. Sign-off read 9 macro data pins 8.7 ps short of hold at
# FF on record 019's first routed top, where the flow's repair had left them
# above its 5 ps margin, so those pins get EQM_MACRO_HOLD_MARGIN more.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[get_name $pin] in {clk rclk wclk}} {
    lappend macro_clock_pins $pin
  }
}
if {[llength $macro_clock_pins] == 0} {
  utl::error FLW 746 "No SRAM clock pins found for the hold margin"
}
pin_hold_uncertainty [expr {10 + $::env(EQM_MACRO_HOLD_MARGIN)}] $macro_clock_pins

# Clock slew. Sign-off read 67.1 ps at TT, against 60, on 8 pins of one clk_dma
# leaf on record 019's third top; the tree builder sizes its leaf buffers for
# the kit's slew limit, not for the clock's. The driver of every clock net
# whose sinks see more than EQM_CLOCK_SLEW_MAX at the slow corner on the
# estimate goes one size up its family (EQM_CLOCK_SLEW_FAMILIES: lists of
# sizes separated by '|', each size a cell name without the kit's suffix, and
# the driver keeps its threshold voltage). Record 020's fourth top left three
# such drivers unsized, since the pass knew only the tree's buffer sizes; each
# driver that can't go up is now listed with its cell. A buffer already at its
# family's largest size is split instead: the clk_dma leaf
# clkbuf_leaf_2_clk_dma_regs was a BUFx24 at 60.2 ps on the estimate, and
# sign-off read 66.4 and 67.8 ps at TT on two routed tops (record 022), so
# half of its loads, the far half along the wider side of their spread, take a
# second buffer of the same cell from the same input net, placed at their
# centre, and the first buffer moves to the centre of the loads it keeps.
source [file join [file dirname [info script]] buffer_split.tcl]
proc split_clock_driver {inst serial} {
  set moved [split_buffer $inst clock_slew_split_$serial]
  if {$moved > 0} {
    puts [format "Clock slew: %s (%s) split, %d loads moved to clock_slew_split_%d" [$inst getName] \
      [[$inst getMaster] getName] $moved $serial]
  }
  return [expr {$moved > 0}]
}

proc clock_slew_pass {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limit $::env(EQM_CLOCK_SLEW_MAX)
  set drivers [dict create]
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  set sized 0
  set split 0
  set left 0
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master_name [expr {$inst eq "NULL" ? "port" : [[$inst getMaster] getName]}]
    set larger [expr {$inst eq "NULL" ? "" : [larger_master $master_name]}]
    set master [expr {$larger eq "" ? "NULL" : [$db findMaster $larger]}]
    if {$master eq "NULL"} {
      if {$inst ne "NULL" && [regexp {^BUF} $master_name] && [split_clock_driver $inst $::clock_slew_splits]} {
        incr ::clock_slew_splits
        incr split
        continue
      }
      puts [format "Clock slew: %s (%s) drives %.1f ps and has no larger size" $name $master_name $slew]
      incr left
      continue
    }
    $inst swapMaster $master
    incr sized
  }
  puts [format "Clock slew: worst %.1f ps at the slow corner, %d drivers over %s ps, %d sized up, %d split, %d left" \
    $worst [dict size $drivers] $limit $sized $split $left]
  return [expr {$sized + $split}]
}
set ::clock_slew_splits 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  if {[clock_slew_pass] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# Hold at late clk_core registers. On record 024's top, sign-off read -18.0 ps
# of hold at FF (-12.2 at TT) on a scan link into u_eq_producer.control_next[38],
# a register of the producer's gated result branch, whose clock arrived 76 ps
# after its launching register's; the flow had left that path above its 5 ps
# margin, its estimate being shorter than the routed wire from the branch's
# tap. The top's clk_core registers whose slow-corner arrival is more than
# EQM_LATE_HOLD_WINDOW above the registers' mean get EQM_LATE_HOLD_MARGIN more
# hold margin. A late capture clock also gives the setup paths into them as
# much slack, so the hold delay costs them little.
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fake* $ref] && $ref ne "eqm_slice" && ![string match ICG* $ref]} {
    lappend core_pins $pin
  }
}
set core_mean [mean_arrival $core_pins]
set late_pins {}
foreach pin $core_pins {
  if {[get_property $pin arrival_max_rise] > $core_mean + $::env(EQM_LATE_HOLD_WINDOW)} {
    lappend late_pins $pin
  }
}
puts [format "Late hold margin: clk_core registers' mean arrival %.1f ps, %d of %d registers over %.1f ps get %s ps more" \
  $core_mean [llength $late_pins] [llength $core_pins] [expr {$core_mean + $::env(EQM_LATE_HOLD_WINDOW)}] \
  $::env(EQM_LATE_HOLD_MARGIN)]
if {[llength $late_pins] > 0} {
  pin_hold_uncertainty [expr {10 + $::env(EQM_LATE_HOLD_MARGIN)}] $late_pins
}

source [file join [file dirname [info script]] shift_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

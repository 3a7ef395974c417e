# Top, after the tree: the shared post-tree hook, then a second repair with the
# checks that the functional SDC leaves to sign-off's other mode and to its
# extraction

source [file join [file dirname [info script]] post_cts.tcl]

# The chains are reordered by clock leaf after the tree (scan_order.tcl), so
# their new nets, and the scan enable's, were never seen by placement's
# repair_design. On record 019's first routed top 74 pins were over the 320 ps
# slew limit at SS, the worst at scan inputs (805 ps) and scan enable pins.
estimate_parasitics -placement
repair_design_helper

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
set_clock_uncertainty -hold [expr {10 + $::env(EQM_MACRO_HOLD_MARGIN)}] $macro_clock_pins

# Clock slew. Sign-off read 67.1 ps at TT, against 60, on 8 pins of one clk_dma
# leaf on record 019's third top; the tree builder sizes its leaf buffers for
# the kit's slew limit, not for the clock's. The driver of every clock net
# whose sinks see more than EQM_CLOCK_SLEW_MAX at the slow corner on the
# estimate goes one size up the tree's buffers (EQM_CLOCK_SLEW_LADDER).
proc clock_slew_pass {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder $::env(EQM_CLOCK_SLEW_LADDER)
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
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  set left 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set index [expr {$inst eq "NULL" ? -1 : [lsearch -exact $ladder [[$inst getMaster] getName]]}]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      incr left
      continue
    }
    $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
    incr sized
  }
  puts [format "Clock slew: worst %.1f ps at the slow corner, %d drivers over %s ps, %d sized up, %d left" \
    $worst [dict size $drivers] $limit $sized $left]
  return $sized
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  if {[clock_slew_pass] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] shift_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

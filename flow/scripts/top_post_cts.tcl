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

source [file join [file dirname [info script]] shift_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

# Top pin plan

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set centre_y [expr {$die_height / 2.0}]

# Completion and scan ports straight over the slice pins that they feed, on the
# die edge that each slice's intake faces
foreach inst [$block getInsts] {
  if {![regexp {^u_slice(\d+)$} [$inst getName] -> slice]} {
    continue
  }
  set edge [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 1]] > $centre_y ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^cpl_(.*)$} $pin -> field]} {
      set port "cpl${slice}_$field"
    } elseif {[regexp {^scan_(in|out)\[(\d)\]$} $pin -> direction bit]} {
      set port "scan_${direction}\[[expr {4 * $slice + $bit}]\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    place_pin_on_edge $port $edge [ord::dbu_to_microns [$box xCenter]] M5
  }
}

# West edge: clk_core at mid height; ring, resets and the top's own scan chain
# ends below it, facing the ring node's fence. The arm doorbell starts above the
# fence's north end, at twice the pitch, so that the arm bus's first stage and
# the inputs' shift-mode hold buffers have the free west end to the north. At
# mid height, beside the fence, they went into the channel's west mouth
# (record 021).
set pitch 0.192
set above [ports_matching {rst_core_n arm_valid arm_ready arm_data*}]
set below [ports_matching {scan_out* scan_in* scan_en rst_ring_n clk_ring ring_out_* ring_in_*}]
set below [lsearch -all -inline -regexp -not $below {scan_(in|out)\[([0-9]|[12][0-9]|3[01])\]}]
# The fence's north end, as top_floorplan.tcl sets it
set core [$block getCoreArea]
set fence_top [expr {[ord::dbu_to_microns [expr {[$core yMin] + [$core dy] / 2}]] - 5.0 \
  + $::env(EQM_RING_FENCE_HEIGHT) / 2.0}]
place_pin_on_edge clk_core west $centre_y M4
place_pin_row $above west [expr {$fence_top + 2.0}] [expr {2 * $pitch}] M4
place_pin_row [lreverse $below] west [expr {$centre_y - 2 * $pitch}] [expr {-$pitch}] M4

# East edge: clk_dma at mid height, EQE and MSI-X ports on either side. They sit on
# M6 over the macro column, clear of the grid's M6 straps.
set keep_out {}
set strap_span [expr {2 * 0.288 + 0.096}]
for {set y $::env(EQM_TOP_M6_OFFSET)} {$y < $die_height} {set y [expr {$y + $::env(EQM_TOP_M6_PITCH)}]} {
  lappend keep_out [expr {$y - 0.1}] [expr {$y + $strap_span + 0.1}]
}
set pitch 0.256
set above [ports_matching {rst_dma_n eqe_credit eqe_valid eqe_addr* eqe_data*}]
set below [ports_matching {msix_ack msix_valid msix_vector*}]
place_pin_row clk_dma east $centre_y $pitch M6 $keep_out
place_pin_row $above east [expr {$centre_y + 2 * $pitch}] $pitch M6 $keep_out
place_pin_row $below east [expr {$centre_y - 2 * $pitch}] [expr {-$pitch}] M6 $keep_out

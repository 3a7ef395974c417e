# Repeaters beside the slice gaps, before global routing
#
# A net from the middle channel to a port strip crosses a row of slices, and
# with M2 to M4 blocked in the gaps (top_gap_block.tcl) it runs down a gap on
# M5. Where its two repeaters stand over the middle of a slice, the route adds
# the way along the channel and the strip to the gap and back. On commit
# 9103430's top the eight pins over sign-off's 320 ps slew limit (up to 347.8
# ps at SS) were all at the far end of such nets: 187 to 203 um long, of which
# 118 um down a gap on M5 and 40 to 80 um along the channel and the strip,
# each driven by a repeater (wire*) of BUFx5 to BUFx24, where a larger driver
# no longer helps. Here each such net whose driver and load are buffers or
# inverters, and whose way to the nearest gap and back exceeds
# EQM_CROSS_LATERAL_MAX (um), has both cells moved beside that gap on their
# own rows; the detailed placer then makes them legal.

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eqm_slice"} {
    lappend slices $inst
  }
}
# Gap centres per slice row (keyed by the row's yMin), and the rows' extents;
# gap_east_edge comes from top_gap_block.tcl, sourced first
set gaps [dict create]
set rows [dict create]
foreach inst $slices {
  set box [$inst getBBox]
  set east [gap_east_edge $inst $slices]
  dict lappend gaps [$box yMin] [expr {([$box xMax] + $east) / 2}]
  if {[dict exists $rows [$box yMin]]} {
    lassign [dict get $rows [$box yMin]] x0 y0 x1 y1
    dict set rows [$box yMin] [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, $east)}] $y1]
  } else {
    dict set rows [$box yMin] [list [$box xMin] [$box yMin] $east [$box yMax]]
  }
}
if {[dict size $gaps] == 0} {
  utl::error FLW 782 "No slices found for the gap crossings"
}

proc cross_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cross_movable {inst} {
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"}]
}

set limit [ord::microns_to_dbu $::env(EQM_CROSS_LATERAL_MAX)]
set moved_nets 0
set moved_cells 0
set left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [[$driver getMaster] getName] eq "eqm_slice"
      || [[[lindex $loads 0] getMaster] getName] eq "eqm_slice"} {
    continue
  }
  set load [lindex $loads 0]
  lassign [cross_centre $driver] dx dy
  lassign [cross_centre $load] lx ly
  dict for {row extent} $rows {
    lassign $extent x0 y0 x1 y1
    if {!(min($dy, $ly) < $y0 && max($dy, $ly) > $y1 && min($dx, $lx) >= $x0 && max($dx, $lx) <= $x1)} {
      continue
    }
    set best ""
    foreach gx [dict get $gaps $row] {
      set way [expr {abs($dx - $gx) + abs($lx - $gx)}]
      if {$best eq "" || $way < $best_way} {
        set best $gx
        set best_way $way
      }
    }
    if {$best_way <= $limit} {
      continue
    }
    if {![cross_movable $driver] || ![cross_movable $load]} {
      incr left
      continue
    }
    foreach inst [list $driver $load] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$best - [[$inst getMaster] getWidth] / 2}] $y
      incr moved_cells
    }
    incr moved_nets
    puts [format "Gap crossing: %s (%s to %s), %.1f um to the gap and back" [$net getName] [$driver getName] \
      [$load getName] [ord::dbu_to_microns $best_way]]
  }
}
detailed_placement
utl::info FLW 783 "Gap crossings: $moved_nets nets' repeaters moved beside a gap ($moved_cells cells), $left nets with a cell that is not a placed buffer or inverter left"

# Routing blockages in the slice gaps, made before global routing
#
# M2 to M5 are blocked in the gaps between the slices (EQM_GAP_BLOCK_LAYERS),
# from each slice's east edge to the next slice's west edge, or to the end of
# the gap before the east column, over the slice's height. The gaps have no
# rows, so a net routed down one could not be buffered (config.mk).
# top_pre_fill.tcl removes the blockages again before fill.
# The east end of the gap east of a slice (dbu): the next slice's west edge in
# the same row, or, east of the last column, the east column's rows, a row
# halo from the slice (blocked up to the gap's end, as a first trial did, the
# layers covered 1,294 of the column's cells and left the detailed router about
# 700 shorts on each blocked layer after five iterations). top_gap_cross.tcl
# uses it too.
proc gap_east_edge {inst slices} {
  set box [$inst getBBox]
  set east ""
  foreach other $slices {
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && ($east eq "" || [$other_box xMin] < $east)} {
      set east [$other_box xMin]
    }
  }
  if {$east eq ""} {
    set east [expr {[$box xMax] + [ord::microns_to_dbu $::env(EQM_EAST_GAP_BLOCK)]}]
  }
  return $east
}

if {[info exists ::env(EQM_GAP_BLOCK_LAYERS)]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eqm_slice"} {
      lappend slices $inst
    }
  }
  set gap [ord::microns_to_dbu $::env(EQM_SLICE_GAP)]
  set blocked 0
  foreach inst $slices {
    set box [$inst getBBox]
    set east [gap_east_edge $inst $slices]
    if {$east - [$box xMax] > 2 * $gap} {
      utl::error FLW 775 "Slice [$inst getName]: the next slice east stands [ord::dbu_to_microns [expr {$east - [$box xMax]}]] um away"
    }
    foreach name $::env(EQM_GAP_BLOCK_LAYERS) {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        utl::error FLW 776 "No layer $name for the gap blockages"
      }
      odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] $east [$box yMax]
      incr blocked
    }
  }
  if {$blocked == 0} {
    utl::error FLW 777 "No slices found for the gap blockages"
  }
  # No cell may stand under a blockage
  set boxes [lsort -unique [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set covered 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach rect $boxes {
      lassign $rect x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0
          && [[$inst getMaster] getName] ne "eqm_slice"} {
        incr covered
        break
      }
    }
  }
  if {$covered > 0} {
    utl::error FLW 781 "$covered cells stand under the gap blockages"
  }
  utl::info FLW 778 "Gap blockages: $blocked rectangles on $::env(EQM_GAP_BLOCK_LAYERS) beside [llength $slices] slices"
}

# Management bus stages in the port strips
#
# The middle channel has too few horizontal tracks at the taps (record 014).
# The management bus has no load along the way, so its three stages go round
# the slices instead: requests along the north strip, answers along the south
# strip. Each stage is placed where it cuts the way from the west end, up or
# down the west end, along the strip and back to the middle of the east column,
# into four equal hops.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set strip_half [expr {$::env(EQM_PORT_STRIP) / 2.0}]
set west_x [expr {$core_left + $::env(EQM_WEST_END) / 2.0}]
set east_x [expr {$core_right - $::env(EQM_EAST_COLUMN) / 2.0}]
set rise [expr {$core_top - $strip_half - $centre_y}]
set hop [expr {(2 * $rise + $east_x - $west_x) / 4.0}]

# Field widths of one stage. Synthesis names a one-bit field's registers by
# stage (1 to 3) and a wider field's by its bit from 0, stage 1 lowest.
set widths {valid 1 target 4 table 2 write 1 addr 8 beat 2 data 16 done_eq 1 done_msix 1 fail_msix 1}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(request|answer)_([a-z_]+)\\?\[(\d+)\\?\]\$} [$inst getName] -> direction field bit]} {
    continue
  }
  if {![dict exists $widths $field]} {
    continue
  }
  set width [dict get $widths $field]
  set stage [expr {$width == 1 ? $bit : $bit / $width + 1}]
  set along [expr {$stage * $hop - $rise}]
  set y [expr {$direction eq "request" ? $core_top - $strip_half : $core_bottom + $strip_half}]
  set x [expr {$west_x + $along}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr moved
}
utl::info FLW 734 "Management bus: $moved stage registers placed in the port strips"

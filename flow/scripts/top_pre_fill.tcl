# Top, ahead of fill: the slice gaps' routing blockages (top_gap_block.tcl) go
# again, so that no layout view holds them, then the threshold-swap ECO that the
# slice runs too (eco.tcl)

if {[info exists ::env(EQM_GAP_BLOCK_LAYERS)]} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $::env(EQM_SLICE_GAP)]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $::env(EQM_GAP_BLOCK_LAYERS) && [$box getDX] <= 2 * $gap} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed == 0} {
    utl::error FLW 779 "No gap blockages found to remove"
  }
  utl::info FLW 780 "Gap blockages removed: $removed"
}

source [file join [file dirname [info script]] eco.tcl]

# Slice macro placement

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set timers [instances_of fakeram_256x64]
set banks [instances_of fakeregfile_128x64]
if {[llength $timers] != 2 || [llength $banks] != 4} {
  utl::error FLW 702 "Expected 2 timer banks and 4 context banks, found [llength $timers] and [llength $banks]"
}
set timer_width [ord::dbu_to_microns [[[lindex $timers 0] getMaster] getWidth]]
set timer_height [ord::dbu_to_microns [[[lindex $timers 0] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]

# Flank columns: timer bank at the inner corner, two context banks above it.
# The west column is mirrored so that every macro's pin edge faces the middle.
set first_bank_y [snap_up [expr {$core_bottom + $timer_height + $::env(EQM_BANK_GAP)}] $row_height]
set second_bank_y [snap_up [expr {$first_bank_y + $bank_height + $row_height}] $row_height]
foreach side {west east} timer $timers lower {0 2} {
  if {$side eq "west"} {
    set orient MY
    set timer_x $core_left
    set bank_x $core_left
  } else {
    set orient R0
    set timer_x [expr {$core_right - $timer_width}]
    set bank_x [expr {$core_right - $bank_width}]
  }
  place_macro -macro_name [$timer getName] -location [list $timer_x $core_bottom] -orientation $orient
  place_macro -macro_name [[lindex $banks $lower] getName] \
    -location [list $bank_x $first_bank_y] -orientation $orient
  place_macro -macro_name [[lindex $banks [expr {$lower + 1}]] getName] \
    -location [list $bank_x $second_bank_y] -orientation $orient
}

foreach inst [concat $timers $banks] {
  $inst setPlacementStatus FIRM
}

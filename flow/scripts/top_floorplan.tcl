# Top floorplan: slices, east column macros, then the ports beside what they feed

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_y [expr {$die_height / 2.0}]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Slices: 0 to 3 west to east along the north edge, 4 to 7 east to west along the
# south edge turned R180, so the ring runs round the die and every intake faces its edge
set slices [instances_of eqm_slice]
if {[llength $slices] != 8} {
  utl::error FLW 730 "Expected 8 slices, found [llength $slices]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set strip $::env(EQM_PORT_STRIP)
set gap $::env(EQM_SLICE_GAP)
set north_y [expr {$core_top - $strip - $slice_height}]
set south_y [expr {$core_bottom + $strip}]
if {$north_y - ($south_y + $slice_height) < $::env(EQM_MIDDLE_CHANNEL) - 0.01} {
  utl::error FLW 731 "The die is too low for two slice rows and the middle channel"
}
foreach inst $slices {
  regexp {u_slice(\d+)} [$inst getName] -> index
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set x [expr {$core_left + $::env(EQM_WEST_END) + $column * ($slice_width + $gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R180
  }
}
set slices_right [expr {$core_left + $::env(EQM_WEST_END) + 4 * $slice_width + 3 * $gap}]

# East column: EQ context above the EQE FIFO, which straddles the middle channel,
# and the MSI-X table below it, all flush with the east edge and pins facing west
set eq_context [instances_of fakeram7_128x64]
set fifo [instances_of fakeregfile_64x64]
set msix [instances_of fakeram_256x64]
set macro_gap $::env(EQM_MACRO_GAP)
set fifo_height [expr {[llength $fifo] * [microns [[[lindex $fifo 0] getMaster] getHeight]] \
  + ([llength $fifo] - 1) * $macro_gap}]
set y [expr {$centre_y - $fifo_height / 2.0}]
foreach inst $fifo {
  lappend column_plan $inst $y
  set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_gap}]
}
foreach inst [lreverse $eq_context] {
  lappend column_plan $inst $y
  set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_gap}]
}
set y [expr {$centre_y - $fifo_height / 2.0 - $macro_gap}]
foreach inst $msix {
  set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
  lappend column_plan $inst $y
}
foreach {inst y} $column_plan {
  set x [expr {$core_right - [microns [[$inst getMaster] getWidth]]}]
  if {$x < $slices_right + $gap || $y < $core_bottom || $y + [microns [[$inst getMaster] getHeight]] > $core_top} {
    utl::error FLW 732 "[$inst getName] does not fit in the east column"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

foreach inst [concat $slices $eq_context $fifo $msix] {
  $inst setPlacementStatus FIRM
}

# Puts a unit's registers into a fence's group, with the logic in front of them
# back to the nearest register. Synthesis leaves the unit's gates without its
# name; left outside, the ring node's gates sat just east of its fence, and 878
# nets crossed the channel's west mouth.
proc fence_unit {group pattern} {
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {![$driver isOutputSignal] || [$gate getGroup] ne "NULL" || [$master isBlock]
              || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
            continue
          }
          $group addInst $gate
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
}

# West end: the ring node is fenced there, beside the ring ports and the ring's
# first and last slices. Left free, the placer pulled it 440 um east towards the
# management bus, and its nets to the west edge crossed the die. The fence spans
# 80 um around the ring ports only: the detailed placer keeps every other cell out
# of a region, and a fence over the whole west end left 1,315 cells that the
# global placer had put there without a legal site (DPL-0036).
# A strip along the west edge stays outside the fence, for the cells that the
# ring ports need outside the node: shift mode's hold buffers. With the fence
# over the whole width, they went east of it, into the channel's west mouth,
# whose global route overflowed beside them (record 021).
set west_end [odb::dbRegion_create $block west_end]
$west_end setRegionType INCLUSIVE
set fence_centre [expr {[$core yMin] + [$core dy] / 2 - [ord::microns_to_dbu 5.0]}]
set fence_half [ord::microns_to_dbu [expr {$::env(EQM_RING_FENCE_HEIGHT) / 2.0}]]
odb::dbBox_create $west_end [expr {[$core xMin] + [ord::microns_to_dbu $::env(EQM_WEST_PORT_STRIP)]}] \
  [expr {$fence_centre - $fence_half}] \
  [expr {[$core xMin] + [ord::microns_to_dbu $::env(EQM_WEST_END)]}] \
  [expr {$fence_centre + $fence_half}]
set ring_node [odb::dbGroup_create $west_end ring_node]
fence_unit $ring_node u_ring_node.*
utl::info FLW 733 "Ring node fence: [llength [$ring_node getInsts]] cells"

# A placement blockage over the channel's east end, where its wires turn into
# the east column. Left free, the placer filled the column's middle, where the
# management bus ends beside the EQE FIFO and the producer, to the 70% density,
# and put the rest of the MSI-X unit into the channel's east end: 1,879 cells
# there, and 113 of the 178 tracks of global-route overflow (record 022). The
# blockage is soft: the global placer keeps cells out of it, and the repair's
# buffers may still go there. A fence for the MSI-X unit in the column's south
# part failed instead: the detailed placer keeps every other cell out of a
# fence, and the buffers at the EQE FIFO's pins found no site (DPL-0036).
if {$::env(EQM_CHANNEL_EAST_KEEPOUT) > 0} {
  set channel_bottom [expr {$south_y + $slice_height}]
  set keepout [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$slices_right - $::env(EQM_CHANNEL_EAST_KEEPOUT)}]] \
    [ord::microns_to_dbu $channel_bottom] [ord::microns_to_dbu [expr {$slices_right + $gap}]] \
    [ord::microns_to_dbu $north_y]]
  $keepout setSoft
  utl::info FLW 735 "Channel east end kept free from x = [format %.2f [expr {$slices_right - $::env(EQM_CHANNEL_EAST_KEEPOUT)}]] um"
}

# Ports
source [file join [file dirname [info script]] top_pins.tcl]

# Slice pin plan

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set centre_x [expr {$die_width / 2.0}]

# Outer edge: completion port in the middle
set intake [ports_matching {cpl_valid cpl_wake cpl_ready cpl_data*}]
set pitch 0.192
place_pin_row $intake north [expr {$centre_x - $pitch * ([llength $intake] - 1) / 2.0}] $pitch M5

# Outer edge: scan chain ends just inside the flank macro columns
place_pin_row [ports_matching {scan_in*}] north 14.0 0.48 M5
place_pin_row [ports_matching {scan_out*}] north [expr {$die_width - 16.0}] 0.48 M5

# Inner edge. The event port's bits are spread over the logic between the two
# timer banks, bit i at the centre plus (i - 17) pitches, so that in the south
# row, where the slice stands rotated by 180 degrees, its bit 34 - i lies on
# the north slice's bit i: the top's event bus carries the south slices' words
# in reverse order and the top's registers of one bus lane stand under both
# pins. The clock pin sits half a pitch east of the centre, between bits 17 and
# 18, and the rest of the inner ports in a row at the west end of the event
# port's bits.
set event [ports_matching {evq_data*}]
set pitch $::env(EQM_EVENT_PIN_PITCH)
set event_start [expr {$centre_x - $pitch * ([llength $event] - 1) / 2.0}]
place_pin_row $event south $event_start $pitch M5
place_pin_on_edge clk_core south [expr {$centre_x + $pitch / 2.0}] M5
set inner [ports_matching {arm_data* arm_valid arm_ready rst_n tick slice_id* scan_en evq_ready evq_valid}]
set inner_pitch 0.144
place_pin_row $inner south [expr {$event_start - $inner_pitch * [llength $inner]}] $inner_pitch M5

# Flanks: ring pins on M6, in the band between two pairs of M6 supply straps
# that lies nearest the gap between the timer bank and the context column. On
# M4 the top's router found no access point for them (DRT-0073).
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set timer_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set gap_centre [expr {$core_bottom + $timer_height + $::env(EQM_BANK_GAP) / 2.0}]
set strap_pair 0.672
set band_offset [expr {$core_bottom + $::env(EQM_M6_OFFSET) + $strap_pair + ($::env(EQM_M6_PITCH) - $strap_pair) / 2.0}]
set band [expr {round(($gap_centre - $band_offset) / $::env(EQM_M6_PITCH))}]
set band_centre [expr {$band_offset + $band * $::env(EQM_M6_PITCH)}]
set ring_in [ports_matching {ring_in_*}]
set pitch 0.128
set start [expr {$band_centre - $pitch * ([llength $ring_in] - 1) / 2.0}]
place_pin_row $ring_in west $start $pitch M6
place_pin_row [ports_matching {ring_out_*}] east $start $pitch M6

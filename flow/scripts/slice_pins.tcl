# Slice pin plan

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set centre_x [expr {$die_width / 2.0}]

# Outer edge: completion record in the middle third
set intake [ports_matching {cpl_valid cpl_wake cpl_ready cpl_data*}]
set pitch 0.192
place_pin_row $intake north [expr {$centre_x - $pitch * ([llength $intake] - 1) / 2.0}] $pitch M5

# Outer edge: scan chain ends just inside the flank macro columns
place_pin_row [ports_matching {scan_in*}] north 14.0 0.48 M5
place_pin_row [ports_matching {scan_out*}] north [expr {$die_width - 16.0}] 0.48 M5

# Inner edge: clock in the centre of the event and arm ports
set inner [ports_matching {arm_data* arm_valid arm_ready rst_n tick slice_id* scan_en evq_ready evq_valid evq_data*}]
set inner [linsert $inner [expr {[llength $inner] / 2}] clk_core]
set pitch 0.144
place_pin_row $inner south [expr {$centre_x - $pitch * ([llength $inner] - 1) / 2.0}] $pitch M5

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

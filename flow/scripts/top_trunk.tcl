# clk_core trunk and the top's own branch, after the tree builder has clocked the
# top's registers

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(EQM_TRUNK_CELL)]
set delay_master [$db findMaster $::env(EQM_BRANCH_DELAY_CELL)]
set root_net [$block findNet clk_core]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root loads that the tree builder made: they become the top's own branch
set port_pin_x [lindex [centre_of [[$block findBTerm clk_core] getBBox]] 0]
set port_pin_y [lindex [centre_of [[$block findBTerm clk_core] getBBox]] 1]
set branch_loads [$root_net getITerms]

# Taps: one under each facing pair of slices, in the middle channel
set slice_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eqm_slice"} {
    regexp {u_slice(\d+)} [$inst getName] -> index
    dict set slice_pins $index [$inst findITerm clk_core]
  }
}
set tap_points {}
foreach north {0 1 2 3} {
  set south [expr {7 - $north}]
  set north_pin [dict get $slice_pins $north]
  set south_pin [dict get $slice_pins $south]
  lassign [centre_of [$north_pin getBBox]] north_x north_y
  lassign [centre_of [$south_pin getBBox]] south_x south_y
  lappend tap_points [list $north [expr {($north_x + $south_x) / 2}] [expr {($north_y + $south_y) / 2}]]
}
set tap_points [lsort -real -index 1 $tap_points]
set channel_y [lindex [lindex $tap_points 0] 2]

# Binary trunk along the channel: the root stage midway between the outer taps,
# one stage between each pair of taps, so every tap has the same wire behind it
set tap_x [lmap point $tap_points {lindex $point 1}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# Feed from the port to the root stage, one repeater per step
set step [dbu $::env(EQM_TRUNK_STEP)]
set repeaters [expr {max(0, int(ceil(double($root_x - $port_pin_x) / $step)) - 1)}]
set net $root_net
for {set index 0} {$index < $repeaters} {incr index} {
  set x [expr {$port_pin_x + ($index + 1) * ($root_x - $port_pin_x) / ($repeaters + 1)}]
  set net [clock_buffer clk_core_trunk_feed$index $trunk_master $x $channel_y $net]
}
set root_out [clock_buffer clk_core_trunk_root $trunk_master $root_x $channel_y $net]
set west_out [clock_buffer clk_core_trunk_west $trunk_master $west_x $channel_y $root_out]
set east_out [clock_buffer clk_core_trunk_east $trunk_master $east_x $channel_y $root_out]
foreach point $tap_points position {0 1 2 3} {
  lassign $point north x y
  set feed [expr {$position < 2 ? $west_out : $east_out}]
  set tap_out [clock_buffer clk_core_tap$north $trunk_master $x $y $feed]
  foreach index [list $north [expr {7 - $north}]] {
    set pin [dict get $slice_pins $index]
    $pin disconnect
    $pin connect $tap_out
  }
}

# Lines to where the trunk does not reach. No cell can stand over a slice, so
# a late group in a port strip or in the east column, fed from the channel,
# would hang on one long unrepeated wire; the lines' repeaters are sources
# beside them. One line runs from the root up (down) the west end and along
# the north (south) strip, and one from the trunk's east stage along the
# channel into the east column and up and down it, one repeater per step.
proc repeated_line {prefix master net corners step} {
  set index 0
  set carried 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$step - $carried}]
    while {$position <= $length} {
      set x [expr {$x0 + ($x1 - $x0) * $position / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $position / $length}]
      set net [clock_buffer $prefix$index $master $x $y $net]
      incr index
      incr position $step
    }
    set carried [expr {$length - ($position - $step)}]
  }
  return $net
}
set core [$block getCoreArea]
set strip_half [dbu [expr {$::env(EQM_PORT_STRIP) / 2.0}]]
set north_y [expr {[$core yMax] - $strip_half}]
set south_y [expr {[$core yMin] + $strip_half}]
set line_west_x [expr {[$core xMin] + [dbu [expr {$::env(EQM_WEST_END) / 2.0}]]}]
set line_east_x [expr {[$core xMax] - [dbu [expr {$::env(EQM_EAST_COLUMN) / 2.0}]]}]
set west_line [clock_buffer clk_core_trunk_line $trunk_master $line_west_x $channel_y $root_net]
repeated_line clk_core_trunk_north $trunk_master $west_line \
  [list $line_west_x $channel_y $line_west_x $north_y $line_east_x $north_y] $step
repeated_line clk_core_trunk_south $trunk_master $west_line \
  [list $line_west_x $channel_y $line_west_x $south_y $line_east_x $south_y] $step
set column_net [repeated_line clk_core_trunk_column $trunk_master $east_out \
  [list $east_x $channel_y $line_east_x $channel_y] $step]
set column_net [clock_buffer clk_core_trunk_column_centre $trunk_master $line_east_x $channel_y $column_net]
repeated_line clk_core_trunk_column_north $trunk_master $column_net \
  [list $line_east_x $channel_y $line_east_x $north_y] $step
repeated_line clk_core_trunk_column_south $trunk_master $column_net \
  [list $line_east_x $channel_y $line_east_x $south_y] $step

# Root delay. The trunk is routed first on its wide, spaced rule
# (top_trunk_route.tcl), whose wire is faster than the estimate for clock nets,
# so its arrival is estimated here with a resistance and capacitance per micron
# of its own (EQM_TRUNK_WIRE_RC). Delay buffers go in ahead of the root stage
# until the mean arrival at the slices' clock pins reaches EQM_TRUNK_TAP_TARGET;
# the stages are on the feed, so every tap gets the same delay.
detailed_placement
set_wire_rc -clock -resistance [lindex $::env(EQM_TRUNK_WIRE_RC) 0] \
  -capacitance [lindex $::env(EQM_TRUNK_WIRE_RC) 1]
refresh_timing
set slice_pins_sta [get_pins -of_objects [get_cells -filter "ref_name == eqm_slice" *] -filter "name == clk_core"]
set root_inst [$block findInst clk_core_trunk_root]
set root_stages 0
set slice_arrival [mean_arrival $slice_pins_sta]
puts [format "Trunk: mean arrival at the slice clock pins %.1f ps on the trunk's own wire estimate" $slice_arrival]
while {$slice_arrival < $::env(EQM_TRUNK_TAP_TARGET)} {
  if {$root_stages >= 8} {
    utl::error FLW 745 [format "Trunk: %.1f ps after %d root delay stages, short of %s ps" \
      $slice_arrival $root_stages $::env(EQM_TRUNK_TAP_TARGET)]
  }
  set feed [[$root_inst findITerm A] getNet]
  set x [expr {$root_x - ($root_stages + 1) * [dbu 2.0]}]
  move_loads [list [$root_inst findITerm A]] \
    [clock_buffer clk_core_trunk_delay$root_stages $delay_master $x $channel_y $feed]
  incr root_stages
  detailed_placement
  refresh_timing
  set slice_arrival [mean_arrival $slice_pins_sta]
  puts [format "Trunk: %d root delay stages, mean arrival at the slice clock pins %.1f ps" \
    $root_stages $slice_arrival]
}
set_wire_rc -clock -layer $::env(EQM_CLOCK_RC_LAYER)

# Top branch delay. The top's registers are brought to the mean latency of the
# slices' flops, which is the arrival at the slice pins plus the slice's own
# tree: the late leaves of the top's tree move onto the trunk behind delay
# chains, the early ones get delay buffers, and the whole branch is delayed if
# its mean is still short.
refresh_timing
set top_pins_sta {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref ne "eqm_slice" && ![string match ICG* $ref]} {
    lappend top_pins_sta $pin
  }
}
# SRAM clock pins on clk_core join the registers. all_registers takes the
# single-port RAMs' clock pins but not the register files' (the EQE FIFO's
# write clocks and the MSI-X table's clock), which the tree builder clocks
# behind delay chains of its own: on the tree of commit a8cf1c0 the FIFO's
# write clocks came at 458 to 502 ps on the estimate, against 403.5 ps for the
# registers, and the MSI-X table's at 264 ps, and record 025's flat timing read
# its 124.5 ps of skew to the FIFO's second write clock. As registers, the late
# ones move onto the trunk and the early ones are padded.
set sram_pins 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    if {"clk_core" in [lmap found [get_property $pin clocks] {get_name $found}]
        && [get_full_name $pin] ni [lmap known $top_pins_sta {get_full_name $known}]} {
      lappend top_pins_sta $pin
      incr sram_pins
    }
  }
}
puts "Trunk: $sram_pins SRAM clock pins join the top's [llength $top_pins_sta] clk_core sinks"
set target [expr {$slice_arrival + $::env(EQM_SLICE_FLOP_LATENCY)}]
set sources {}
foreach inst [$block getInsts] {
  if {[string match clk_core_trunk_* [$inst getName]] || [string match clk_core_tap* [$inst getName]]} {
    lappend sources [[[$inst findITerm Y] getNet] getName] {*}[centre_of [$inst getBBox]]
  }
}

# Groups that move onto the trunk: every clock gate of the top whose registers
# are late by more than the tolerance (the tree builder clocks a gate's clock
# pin as early as a register's, so its registers come a gate and a subtree
# later), and every leaf net that no gate drives and that is late by more than
# the margin
set register_pins [dict create]
foreach pin $top_pins_sta {
  dict set register_pins [get_full_name $pin] $pin
}
set groups {}
set gates 0
foreach iterm [clock_sinks $root_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    set pins [gated_pins $inst $register_pins]
    if {[llength $pins] > 0 && [mean_arrival $pins] > $target + $::env(EQM_LEAF_TOLERANCE)} {
      lassign [centre_of [$inst getBBox]] x y
      lappend groups [dict create name [$inst getName] loads [list $iterm] pins $pins x $x y $y]
      incr gates
    }
  }
}
set leaves [dict create]
foreach pin $top_pins_sta {
  dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
dict for {name pins} $leaves {
  if {[mean_arrival $pins] > $target + $::env(EQM_LEAF_LATE_MARGIN) && ![behind_gate [$block findNet $name]]} {
    set x 0
    set y 0
    set loads {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [centre_of [$iterm getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend loads $iterm
    }
    lappend groups [dict create name $name loads $loads pins $pins \
      x [expr {$x / [llength $pins]}] y [expr {$y / [llength $pins]}]]
  }
}
puts [format "Trunk: %d late clock gates and %d late leaf nets move onto the trunk, target %.1f ps" \
  $gates [expr {[llength $groups] - $gates}] $target]
set branch_names [lmap iterm $branch_loads {[$iterm getInst] getName}]
rehome_groups clk_core_source $delay_master [$db findMaster [lindex $::env(EQM_CTS_BUFFERS) 1]] $groups \
  $target $::env(EQM_LEAF_TOLERANCE) $sources $::env(EQM_REHOME_PATH_DELAY)

# A group's head drives a whole leaf or gate of the tree. As a delay buffer it
# gave 63.2 ps of clock slew at TT at 22 registers on record 019's first routed
# top (60 allowed), so heads of more than EQM_HEAD_MAX_SINKS sinks take the
# tree's middle buffer.
set strong_heads 0
foreach inst [$block getInsts] {
  if {[string match clk_core_source*_head [$inst getName]]
      && [llength [[[$inst findITerm Y] getNet] getITerms]] - 1 > $::env(EQM_HEAD_MAX_SINKS)} {
    $inst swapMaster [$db findMaster [lindex $::env(EQM_CTS_BUFFERS) 1]]
    incr strong_heads
  }
}
puts "Trunk: $strong_heads group heads of more than $::env(EQM_HEAD_MAX_SINKS) sinks take [lindex $::env(EQM_CTS_BUFFERS) 1]"

# The branch's first stages that are still on the root net
set branch_loads {}
foreach name $branch_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm A]
    if {$iterm ne "NULL" && [$iterm getNet] eq $root_net} {
      lappend branch_loads $iterm
    }
  }
}
pad_leaves clk_core_leaf_delay $delay_master $top_pins_sta $target $::env(EQM_LEAF_TOLERANCE)
delay_branch clk_core_branch $delay_master $root_net $branch_loads $top_pins_sta $target \
  [expr {$port_pin_x + [dbu 2.0]}] [expr {$channel_y + [dbu 2.0]}]
detailed_placement

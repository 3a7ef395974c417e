# Larger sizes and split loads for drivers, shared by the top's tree step
# (top_post_cts.tcl) and its ECO (top_eco.tcl); clock_buffer and move_loads
# come from clock_util.tcl

# Sizes by family (EQM_CLOCK_SLEW_FAMILIES: lists of sizes separated by '|',
# each size a cell name without the kit's suffix); a driver keeps its threshold
# voltage
proc clock_slew_families {} {
  set families {}
  foreach family [split $::env(EQM_CLOCK_SLEW_FAMILIES) |] {
    if {[llength $family] > 1} {
      lappend families $family
    }
  }
  if {[llength $families] == 0} {
    utl::error FLW 747 "EQM_CLOCK_SLEW_FAMILIES names no family"
  }
  return $families
}

proc larger_master {master_name} {
  if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  foreach family [clock_slew_families] {
    set index [lsearch -exact $family $base]
    if {$index >= 0 && $index < [llength $family] - 1} {
      return "[lindex $family [expr {$index + 1}]]$suffix"
    }
  }
  return ""
}

# The far half of a buffer's loads, along the wider side of their spread, move
# onto a second buffer of the same cell from the same input net, placed at
# their centre, and the first buffer moves to the centre of the loads it keeps.
# The new net takes the old one's signal type. Returns the number of loads
# moved: 0 where the buffer has fewer than two loads or drives a port.
proc split_buffer {inst name} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] < 2 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set master [$inst getMaster]
  set centres {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
  }
  lassign $centres near_x near_y far_x far_y
  set new_net [clock_buffer $name $master $far_x $far_y [$input getNet]]
  $new_net setSigType [$net getSigType]
  move_loads [lmap point [lrange $points $half end] {lindex $point 2}] $new_net
  $inst setLocation [expr {int($near_x - [$master getWidth] / 2)}] [expr {int($near_y - [$master getHeight] / 2)}]
  return [expr {[llength $points] - $half}]
}

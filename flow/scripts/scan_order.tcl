# Scan chains in clock leaf order, once the tree is built

source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf changes and flop-to-flop length (um) along an order
proc order_figures {flops} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set point [centre $inst]
    if {$previous ne ""} {
      incr changes [expr {$leaf ne $previous_leaf}]
      incr length [distance $point $previous]
    }
    set previous $point
    set previous_leaf $leaf
  }
  return [list $changes [expr {round([ord::dbu_to_microns $length])}]]
}

foreach bit [concat {*}[dict values [scan_plan]]] {
  lassign [trace_chain $block $bit] flops tail
  set head [[[lindex $flops 0] findITerm SI] getNet]
  lassign [order_figures $flops] changes_before length_before

  # Leaves and their centres
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres [dict create]
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Leaves in bands of 10 um from the end nearer the chain's input, each band
  # run from the side where the last one ended. A chain keeps its flops and
  # ends, so a leaf shared with the next stripe is visited by both chains.
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    set start [centre [$driver getInst]]
  } else {
    set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set ys [lmap point [dict values $centres] {lindex $point 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set downward [expr {[lindex $start 1] > ($low + $high) / 2}]
  set band [ord::microns_to_dbu 10.0]
  set rows [dict create]
  dict for {leaf point} $centres {
    set offset [expr {$downward ? $high - [lindex $point 1] : [lindex $point 1] - $low}]
    dict lappend rows [expr {$offset / $band}] [list $leaf {*}$point]
  }
  set position $start
  set route {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {[distance $position [lrange [lindex $sorted end] 1 2]] < [distance $position [lrange [lindex $sorted 0] 1 2]]} {
      set sorted [lreverse $sorted]
    }
    lappend route {*}[lmap entry $sorted {lindex $entry 0}]
    set position [lrange [lindex $sorted end] 1 2]
  }

  # Flops of each leaf by nearest neighbour, from the previous flop
  set order {}
  set position $start
  foreach leaf $route {
    set left [dict get $leaves $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        set gap [distance $position [centre $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set position [centre $inst]
      set left [lreplace $left $best $best]
    }
  }

  # A chain must not end on the first stage of a synchronizer. A later flop of
  # the same leaf takes its place, or else it moves to the front.
  if {[string match {*.stage1*} [[lindex $order end] getName]]} {
    set last_leaf [[[lindex $order end] findITerm CLK] getNet]
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[[$inst findITerm CLK] getNet] ne $last_leaf} {
        set index -1
        break
      }
      if {![string match {*.stage1*} [$inst getName]]} {
        break
      }
    }
    if {$index >= 0} {
      set order [lreplace $order $index $index]
      lappend order $inst
    } else {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
  }

  # Reconnect, then remove the buffers that only fed the old order
  set old_nets [list [[$tail getNet] getName]]
  foreach inst $flops {
    lappend old_nets [[[$inst findITerm SI] getNet] getName]
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
  foreach name [lsort -unique $old_nets] {
    remove_dead_driver [$block findNet $name]
  }

  # The chain again, from its port
  lassign [trace_chain $block $bit] traced
  if {[lsort [lmap inst $traced {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]
      || [llength $traced] != [llength $flops]} {
    utl::error FLW 725 "Chain scan_in\[$bit\] lost or gained flops in its new order"
  }
  lassign [order_figures $traced] changes_after length_after
  set figures [format "%d leaf changes before, %d after, %d um to %d um between flops" \
    $changes_before $changes_after $length_before $length_after]
  utl::info FLW 723 "Chain scan_in\[$bit\] [llength $traced] flops on [dict size $leaves] leaves: $figures"
}

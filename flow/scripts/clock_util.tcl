# Clock tree procedures shared by the slice and the top

# New clock buffer centred on a point (dbu), driven by input_net; returns the
# new output net
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    } elseif {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  return $output_net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean late arrival over clock pins (ps); the timing graph must be up to date
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 740 "No clock pins to measure"
  }
  return [expr {$total / $count}]
}

proc refresh_timing {} {
  estimate_parasitics -placement
  report_worst_slack -max
}

# Delay a branch by a chain of buffers between root_net and the branch's loads
# until the mean arrival at measured_pins is within half a stage of target (ps).
# The chain is placed in a row from (x, y) eastwards.
proc delay_branch {prefix master root_net loads measured_pins target x y} {
  set block [ord::get_db_block]
  set step [expr {[$master getWidth] + [ord::microns_to_dbu 0.5]}]
  refresh_timing
  set arrival [mean_arrival $measured_pins]
  set stage_delay 0.0
  set stage 0
  puts [format "%s: %.1f ps, target %.1f ps" $prefix $arrival $target]
  while {$target - $arrival > $stage_delay / 2} {
    set output_net [clock_buffer $prefix$stage $master [expr {$x + $stage * $step}] $y $root_net]
    move_loads $loads $output_net
    set loads [list [[$block findInst $prefix$stage] findITerm A]]
    incr stage
    refresh_timing
    set before $arrival
    set arrival [mean_arrival $measured_pins]
    set stage_delay [expr {$arrival - $before}]
    puts [format "%s: stage %d, %.1f ps" $prefix $stage $arrival]
    if {$stage_delay <= 0 || $stage >= 40} {
      utl::error FLW 741 "$prefix does not converge"
    }
  }
  return $stage
}

# Delay the early leaves of a tree. Register clock pins are grouped by the net
# that drives them, and each round puts one more buffer between every leaf net
# whose mean arrival lies more than tolerance (ps) below target and its
# registers, unless the last buffer added to that leaf would take it past
# target plus tolerance. The buffers sit at the centre of the registers they
# drive.
proc pad_leaves {prefix master pins target tolerance} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  set heads [dict create]
  set steps [dict create]
  set before [dict create]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    refresh_timing
    set means [dict create]
    dict for {name leaf_pins} $leaves {
      dict set means $name [mean_arrival $leaf_pins]
    }
    dict for {name mean} $before {
      dict set steps $name [expr {[dict get $means $name] - $mean}]
    }
    set values [lsort -real [dict values $means]]
    set early [dict filter $means script {name mean} {
      expr {$mean < $target - $tolerance
            && (![dict exists $steps $name] || $mean + [dict get $steps $name] <= $target + $tolerance)}
    }]
    puts [format "%s: round %d, %d leaves from %.1f to %.1f ps, target %.1f ps, %d early" $prefix $round \
      [llength $values] [lindex $values 0] [lindex $values end] $target [dict size $early]]
    if {[dict size $early] == 0} {
      return $added
    }
    set before $early
    dict for {name mean} $early {
      set leaf_net [$block findNet $name]
      if {[dict exists $heads $name]} {
        set loads [list [dict get $heads $name]]
      } else {
        set loads {}
        foreach pin [dict get $leaves $name] {
          lappend loads [sta::sta_to_db_pin $pin]
        }
      }
      set x 0
      set y 0
      foreach pin [dict get $leaves $name] {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      set count [llength [dict get $leaves $name]]
      set buffer $prefix$added
      set output_net [clock_buffer $buffer $master [expr {$x / $count}] [expr {$y / $count}] $leaf_net]
      move_loads $loads $output_net
      dict set heads $name [[$block findInst $buffer] findITerm A]
      incr added
    }
    detailed_placement
  }
  return $added
}

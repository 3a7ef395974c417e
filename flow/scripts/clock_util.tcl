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
    if {$round == 0} {
      foreach {name mean} [lrange [lsort -real -stride 2 -index 1 $means] end-9 end] {
        puts [format "%s: late leaf %s, %.1f ps" $prefix $name $mean]
      }
    }
    set early [dict filter $means script {name mean} {
      expr {$mean < $target - $tolerance
            && (![dict exists $steps $name] || $mean + [dict get $steps $name] <= $target + $tolerance)}
    }]
    puts [format "%s: round %d, %d leaves from %.1f to %.1f ps, target %.1f ps, %d early" $prefix $round \
      [llength $values] [lindex $values 0] [lindex $values end] $target [dict size $early]]
    if {[dict size $early] == 0} {
      detailed_placement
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
  }
  detailed_placement
  return $added
}

# Whether a clock net lies behind a clock gate, or behind anything but
# buffers and inverters on the way back to its port
proc behind_gate {net} {
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Move the late leaves of a tree to an earlier source. Every leaf net whose
# mean arrival lies more than margin (ps) above target, and that no clock gate
# drives, gets a new driver at the centre of its registers, fed from the
# nearest of the source nets (a list of net name, x and y in dbu), and a chain
# of buffers beside that source brings it back to within tolerance of target.
# The source then drives only short wires. The old leaf driver, left without
# loads, is removed.
proc rehome_leaves {prefix master pins target margin tolerance sources} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  refresh_timing
  set late {}
  dict for {name leaf_pins} $leaves {
    if {[mean_arrival $leaf_pins] > $target + $margin && ![behind_gate [$block findNet $name]]} {
      lappend late $name
    }
  }
  puts [format "%s: %d of %d leaves later than %.1f ps" $prefix [llength $late] [dict size $leaves] \
    [expr {$target + $margin}]]

  # New drivers
  set chains [dict create]
  set index 0
  foreach name $late {
    set leaf_pins [dict get $leaves $name]
    set x 0
    set y 0
    set loads {}
    foreach pin $leaf_pins {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      lappend loads $iterm
    }
    set x [expr {$x / [llength $leaf_pins]}]
    set y [expr {$y / [llength $leaf_pins]}]
    set best ""
    set best_distance 0
    foreach {source sx sy} $sources {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_x $sx
        set best_y $sy
        set best_distance $distance
      }
    }
    set old_net [$block findNet $name]
    set head ${prefix}${index}_head
    set head_net [clock_buffer $head $master $x $y [$block findNet $best]]
    move_loads $loads $head_net
    if {[llength [$old_net getITerms]] == 1} {
      set old_driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
    dict set chains $name [dict create source $best first [[$block findInst $head] findITerm A] \
      x $best_x y $best_y stages 0 pins $leaf_pins index $index mean 0.0]
    incr index
  }

  # Stages between each source and its new driver, added at the source end
  # of the chain. The first two rounds add one stage to every chain short of
  # target, and the second of them measures a stage's delay. The third adds as
  # many as that delay says are missing, and later rounds one at a time.
  for {set round 0} {$round < 12} {incr round} {
    refresh_timing
    set short 0
    dict for {name chain} $chains {
      set mean [mean_arrival [dict get $chain pins]]
      if {$round == 2 && [dict get $chain stages] == 2} {
        dict set chains $name step [expr {max(10.0, $mean - [dict get $chain mean])}]
      }
      dict set chains $name mean $mean
      if {$mean < $target - $tolerance} {
        incr short
      }
    }
    puts [format "%s: round %d, %d of %d chains short of %.1f ps" $prefix $round $short \
      [dict size $chains] $target]
    if {$short == 0} {
      dict for {name chain} $chains {
        puts [format "%s: %s from %s, %d stages, %.1f ps" $prefix $name [dict get $chain source] \
          [dict get $chain stages] [dict get $chain mean]]
      }
      detailed_placement
      return
    }
    dict for {name chain} $chains {
      set missing [expr {$target - [dict get $chain mean]}]
      if {$missing <= $tolerance} {
        continue
      }
      set count 1
      if {$round == 2 && [dict exists $chains $name step]} {
        set count [expr {max(1, int(floor(($missing - $tolerance / 2.0) / [dict get $chains $name step])))}]
      }
      for {set added 0} {$added < $count} {incr added} {
        set stage [dict get $chains $name stages]
        set source_net [$block findNet [dict get $chain source]]
        set buffer ${prefix}[dict get $chain index]_$stage
        set output_net [clock_buffer $buffer $master [dict get $chain x] [dict get $chain y] $source_net]
        move_loads [list [dict get $chains $name first]] $output_net
        dict set chains $name first [[$block findInst $buffer] findITerm A]
        dict set chains $name stages [expr {$stage + 1}]
      }
    }
  }
  utl::error FLW 743 "$prefix does not converge"
}

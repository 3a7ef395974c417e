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

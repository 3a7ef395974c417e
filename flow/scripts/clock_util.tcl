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
# The chain is placed in a row from (x, y) eastwards. With reference_pins, the
# target is their mean arrival, measured again after every stage.
proc delay_branch {prefix master root_net loads measured_pins target x y {reference_pins {}}} {
  set block [ord::get_db_block]
  set step [expr {[$master getWidth] + [ord::microns_to_dbu 0.5]}]
  refresh_timing
  if {[llength $reference_pins] > 0} {
    set target [mean_arrival $reference_pins]
  }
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
    if {[llength $reference_pins] > 0} {
      set target [mean_arrival $reference_pins]
    }
    set before $arrival
    set arrival [mean_arrival $measured_pins]
    set stage_delay [expr {$arrival - $before}]
    puts [format "%s: stage %d, %.1f ps, target %.1f ps" $prefix $stage $arrival $target]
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

# Remove clock buffers and inverters whose output drives nothing, and then
# those that drove only them, so that a tree whose loads have moved leaves no
# dangling stages
proc remove_idle_drivers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend nets $input_net
    }
  }
  return $removed
}

# Late arrival (ps) at a buffer's output; the timing graph must be up to date
proc output_arrival {inst} {
  return [get_property [get_pins [string map {\\ ""} "[$inst getName]/Y"]] arrival_max_rise]
}

# Move groups of clock loads to an earlier source. A group is a dict with its
# name, the load pins to move (odb), the register clock pins that measure it
# (sta) and its centre (x, y in dbu). Each group gets a new driver at its
# centre, fed from the nearest of the source nets (a list of net name, x and y
# in dbu) that is early enough: its arrival, the group's own delay from its
# loads to the mean of its registers (a clock gate and its subtree) and
# path_delay (ps, the chain's first stage, the tap and the driver) must come to
# no more than target. Where no source is early enough, the earliest one serves.
# On record 023's top, the producer's three gated groups in the east column
# took the nearest source, the column's trunk at 347 ps, and came to 481 to
# 500 ps at the slow corner against a target of 407.5 ps; their registers were
# the latest of the block (126.2 ps of skew), and the hold buffers on paths into
# them made the EQ base RAM's address path miss setup. Every source used gets
# one chain of delay buffers beside it, and each group a tap buffer of its own
# beside the chain, which drives the group's
# driver and takes the clock from one stage of the chain. A stage so carries
# one small input a group, and a group's long wire loads only its own tap. A
# group first hangs on stage 1; from the arrivals measured there, the chain is
# made long enough and each group moves to the stage that brings the mean of
# its register pins nearest to target. Up to seven more rounds then move an
# early group down by the stages that the chain's mean stage delay says are
# missing, or a late one up by one, where that brings it within tolerance (ps)
# of target without passing the other side, growing the chain where needed.
# Stages past the last tap are removed. Groups still outside the tolerance are
# reported, and pad_leaves takes the early ones.
proc rehome_groups {prefix master tap_master groups target tolerance sources path_delay} {
  set block [ord::get_db_block]
  set chains [dict create]
  set state [dict create]
  set old_nets {}

  # Arrival at each source's driver output
  set source_arrivals [dict create]
  foreach {source sx sy} $sources {
    set arrival ""
    foreach iterm [[$block findNet $source] getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [output_arrival [$iterm getInst]]
      }
    }
    if {$arrival eq ""} {
      utl::error FLW 747 "Clock source $source has no driver"
    }
    dict set source_arrivals $source $arrival
  }

  foreach group $groups {
    set x [dict get $group x]
    set y [dict get $group y]
    set load_pins [lmap iterm [dict get $group loads] {
      get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }]
    set own [expr {[mean_arrival [dict get $group pins]] - [mean_arrival $load_pins]}]
    set latest [expr {$target - $own - $path_delay}]
    set best ""
    set best_distance 0
    set earliest ""
    foreach {source sx sy} $sources {
      set arrival [dict get $source_arrivals $source]
      if {$earliest eq "" || $arrival < [dict get $source_arrivals [lindex $earliest 0]]} {
        set earliest [list $source $sx $sy]
      }
      if {$arrival > $latest} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_x $sx
        set best_y $sy
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lassign $earliest best best_x best_y
      puts [format "%s: %s (own delay %.1f ps) has no source by %.1f ps, takes the earliest, %s" $prefix \
        [dict get $group name] $own $latest $best]
    }
    if {![dict exists $chains $best]} {
      dict set chains $best [dict create index [dict size $chains] x $best_x y $best_y stages [list $best]]
    }
    foreach iterm [dict get $group loads] {
      lappend old_nets [$iterm getNet]
    }
    set index [dict size $state]
    set head_net [clock_buffer ${prefix}${index}_head $master $x $y [$block findNet $best]]
    move_loads [dict get $group loads] $head_net
    dict set state [dict get $group name] [dict create source $best tap 0 pins [dict get $group pins] \
      head [[$block findInst ${prefix}${index}_head] findITerm A]]
  }
  set removed [remove_idle_drivers [lsort -unique $old_nets]]
  puts [format "%s: %d groups on %d sources, %d old clock buffers removed" $prefix [dict size $state] \
    [dict size $chains] $removed]

  # Chains grow to a stage count; the stage list holds the source net and then
  # each stage's buffer name
  proc grow_chain {prefix master chains_var source count} {
    upvar $chains_var chains
    set block [ord::get_db_block]
    set chain [dict get $chains $source]
    set stages [dict get $chain stages]
    set pitch [expr {[$master getWidth] + [ord::microns_to_dbu 0.5]}]
    while {[llength $stages] <= $count} {
      set stage [llength $stages]
      if {$stage == 1} {
        set input_net [$block findNet $source]
      } else {
        set input_net [[[$block findInst [lindex $stages end]] findITerm Y] getNet]
      }
      set name ${prefix}_chain[dict get $chain index]_$stage
      clock_buffer $name $master [expr {[dict get $chain x] + $stage * $pitch}] \
        [expr {[dict get $chain y] + [ord::microns_to_dbu 1.0]}] $input_net
      lappend stages $name
    }
    dict set chains $source stages $stages
  }

  # Stage 1 for every group, through the group's own tap buffer beside the chain
  dict for {source chain} $chains {
    grow_chain $prefix $master chains $source 1
  }
  set index 0
  dict for {name group} $state {
    set source [dict get $group source]
    set stage_inst [$block findInst [lindex [dict get $chains $source stages] 1]]
    lassign [$stage_inst getLocation] x y
    set tap_net [clock_buffer ${prefix}${index}_tap $tap_master $x [expr {$y - [ord::microns_to_dbu 1.0]}] \
      [[$stage_inst findITerm Y] getNet]]
    move_loads [list [dict get $group head]] $tap_net
    dict set state $name tap 1
    dict set state $name tap_input [[$block findInst ${prefix}${index}_tap] findITerm A]
    incr index
  }
  refresh_timing

  # Offsets from the stage's output to the group's registers, and the chain
  # length that they need, from the delay of stage 1
  set needed [dict create]
  dict for {name group} $state {
    set source [dict get $group source]
    set stage_inst [$block findInst [lindex [dict get $chains $source stages] 1]]
    set offset [expr {[mean_arrival [dict get $group pins]] - [output_arrival $stage_inst]}]
    dict set state $name offset $offset
    set step [expr {max(5.0, [output_arrival $stage_inst] - [get_property [get_pins [string map {\\ ""} \
      "[$stage_inst getName]/A"]] arrival_max_rise])}]
    set count [expr {int(ceil(($target - $offset - [output_arrival $stage_inst]) / $step)) + 2}]
    if {![dict exists $needed $source] || $count > [dict get $needed $source]} {
      dict set needed $source $count
    }
  }
  dict for {source count} $needed {
    grow_chain $prefix $master chains $source $count
  }
  refresh_timing

  # Each group to the stage nearest to target, then up to four rounds of single
  # moves
  for {set round 0} {$round < 8} {incr round} {
    set moves 0
    set outside 0
    dict for {name group} $state {
      set source [dict get $group source]
      set stages [dict get $chains $source stages]
      set tap [dict get $group tap]
      set arrivals {}
      foreach stage_name [lrange $stages 1 end] {
        lappend arrivals [output_arrival [$block findInst $stage_name]]
      }
      set mean [mean_arrival [dict get $group pins]]
      set offset [expr {$mean - [lindex $arrivals [expr {$tap - 1}]]}]
      set best $tap
      if {$round == 0} {
        set best_error ""
        for {set stage 1} {$stage <= [llength $arrivals]} {incr stage} {
          set error [expr {abs([lindex $arrivals [expr {$stage - 1}]] + $offset - $target)}]
          if {$best_error eq "" || $error < $best_error} {
            set best $stage
            set best_error $error
          }
        }
      } elseif {$mean < $target - $tolerance} {
        # Down by the stages that the chain's last delays say are missing
        incr outside
        set last [llength $arrivals]
        set delta [expr {$last > 1 ? ([lindex $arrivals end] - [lindex $arrivals 0]) / ($last - 1) : 10.0}]
        set count [expr {max(1, int(floor(($target - $mean) / $delta + 0.5)))}]
        if {$mean + $count * $delta <= $target + $tolerance} {
          set best [expr {$tap + $count}]
          grow_chain $prefix $master chains $source $best
        }
      } elseif {$mean > $target + $tolerance && $tap > 1} {
        incr outside
        set earlier [expr {$mean - [lindex $arrivals [expr {$tap - 1}]] + [lindex $arrivals [expr {$tap - 2}]]}]
        if {$earlier >= $target - $tolerance} {
          set best [expr {$tap - 1}]
        }
      } elseif {$mean < $target - $tolerance || $mean > $target + $tolerance} {
        incr outside
      }
      dict set state $name mean $mean
      if {$best != $tap} {
        set stage_inst [$block findInst [lindex [dict get $chains $source stages] $best]]
        move_loads [list [dict get $group tap_input]] [[$stage_inst findITerm Y] getNet]
        dict set state $name tap $best
        incr moves
      }
    }
    puts [format "%s: round %d, %d of %d groups outside %.1f +- %.1f ps, %d moved" $prefix $round \
      $outside [dict size $state] $target $tolerance $moves]
    refresh_timing
    if {$round > 0 && $moves == 0} {
      break
    }
  }

  # Stages past the last tap
  set idle {}
  dict for {source chain} $chains {
    lappend idle [[[$block findInst [lindex [dict get $chain stages] end]] findITerm Y] getNet]
  }
  set trimmed [remove_idle_drivers $idle]
  set outside 0
  dict for {name group} $state {
    set mean [mean_arrival [dict get $group pins]]
    set flag ""
    if {abs($mean - $target) > $tolerance} {
      set flag ", outside"
      incr outside
    }
    puts [format "%s: %s from %s, stage %d, %.1f ps%s" $prefix $name [dict get $group source] \
      [dict get $group tap] $mean $flag]
  }
  puts [format "%s: %d idle chain stages removed, %d of %d groups outside the tolerance" $prefix \
    $trimmed $outside [dict size $state]]
  detailed_placement
}

# Input pins (odb) that a clock net reaches through buffers and inverters,
# other than those buffers' and inverters' own inputs
proc clock_sinks {net} {
  set sinks {}
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend frontier $output_net
        }
      }
    }
  }
  return $sinks
}

# Register clock pins (sta) behind a clock gate's output, from a dict of every
# register clock pin keyed by its name
proc gated_pins {gate register_pins} {
  set pins {}
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_pins $name]} {
      lappend pins [dict get $register_pins $name]
    }
  }
  return $pins
}

# After the clock tree: branch delays and the trunk, then the port budgets from
# the built tree and timing repair

source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(EQM_CLOCK_RC_LAYER)
set_propagated_clock [all_clocks]

# Slice: SRAMs onto the register tree, and the ungated branch delayed to the
# gated flops' mean
if {[info exists ::env(EQM_REGIONAL_GATE)]} {
  set register_pins [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set register_pins [get_full_name $pin] $pin
    }
  }

  # Registers behind the ungated root, through the buffers built under it
  set ungated_root [$block findInst clk_core_ungated]
  set ungated_names {}
  set frontier [list [[$ungated_root findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $register_pins $name]} {
        lappend ungated_names $name
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  set ungated_pins {}
  set gated_pins {}
  dict for {name pin} $register_pins {
    if {$name in $ungated_names} {
      lappend ungated_pins $pin
    } else {
      lappend gated_pins $pin
    }
  }
  puts "Slice clock: [llength $gated_pins] gated and [llength $ungated_pins] ungated register clock pins"

  # SRAMs on leaves of their own. Each gets a buffer like the nearest leaf
  # buffer of its tree, fed from that leaf's parent net. A late one moves up to
  # the next net towards the root, and an early one gets a chain of delay
  # buffers ahead of its leaf buffer, where a stage drives one input.
  set delay_master [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)]
  set tolerance $::env(EQM_LEAF_TOLERANCE)
  set sram_pins {}
  set sram_leaves [dict create]
  dict for {net_name loads} $::sram_clock_loads {
    set leaf_drivers {}
    foreach iterm [clock_sinks [$block findNet $net_name]] {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_drivers [$driver getInst]
      }
    }
    set leaf_drivers [lsort -unique $leaf_drivers]
    set srams [dict create]
    foreach load $loads {
      lassign $load inst_name pin_name
      dict lappend srams $inst_name [[$block findInst $inst_name] findITerm $pin_name]
    }
    dict for {inst_name iterms} $srams {
      set x 0
      set y 0
      set pins {}
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        lappend pins [get_pins [string map {\\ ""} "$inst_name/[[$iterm getMTerm] getName]"]]
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      set nearest ""
      foreach driver $leaf_drivers {
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $driver
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 742 "No register leaf under $net_name for $inst_name"
      }
      set ancestors {}
      set net [[$nearest findITerm A] getNet]
      while {true} {
        lappend ancestors [$net getName]
        set driver [$net getFirstOutput]
        if {[$net getName] eq $net_name || $driver eq "NULL"
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      set buffer clk_core_sram[dict size $sram_leaves]
      move_loads $iterms [clock_buffer $buffer [$nearest getMaster] $x $y [$block findNet [lindex $ancestors 0]]]
      dict set sram_leaves $buffer [list $ancestors 0 $pins]
      lappend sram_pins {*}$pins
    }
  }
  detailed_placement
  for {set round 0} {$round < 4} {incr round} {
    refresh_timing
    set target [mean_arrival $gated_pins]
    set moved 0
    dict for {buffer leaf} $sram_leaves {
      lassign $leaf ancestors level pins
      set arrival [mean_arrival $pins]
      if {$arrival > $target + $tolerance && $level + 1 < [llength $ancestors]} {
        incr level
        move_loads [list [[$block findInst $buffer] findITerm A]] [$block findNet [lindex $ancestors $level]]
        dict set sram_leaves $buffer [list $ancestors $level $pins]
        incr moved
      }
      puts [format "clk_core_sram: round %d, %s on %s, %.1f ps, target %.1f ps" $round $buffer \
        [lindex $ancestors [lindex $leaf 1]] $arrival $target]
    }
    if {$moved == 0} {
      break
    }
  }
  dict for {buffer leaf} $sram_leaves {
    lassign $leaf ancestors level pins
    if {[mean_arrival $pins] < [mean_arrival $gated_pins] - $tolerance} {
      lassign [[$block findInst $buffer] getLocation] x y
      delay_branch ${buffer}_delay $delay_master [$block findNet [lindex $ancestors $level]] \
        [list [[$block findInst $buffer] findITerm A]] $pins 0 $x [expr {$y + [ord::microns_to_dbu 1.0]}] $gated_pins
    }
  }

  # The ungated branch follows the gated flops' mean, which moves as the chain
  # takes load off the pin's net
  set pin_box [[$block findBTerm clk_core] getBBox]
  set row_y [[$block getCoreArea] yMin]
  set row_height [[$ungated_root getMaster] getHeight]
  delay_branch clk_core_ungated_delay $delay_master [$block findNet clk_core] [list [$ungated_root findITerm A]] \
    $ungated_pins 0 [expr {[$pin_box xMax] + [ord::microns_to_dbu 2.0]}] [expr {$row_y + 4.5 * $row_height}] \
    $gated_pins
  detailed_placement

  refresh_timing
  set register_arrivals [lsort -real [lmap pin [dict values $register_pins] {get_property $pin arrival_max_rise}]]
  set sram_arrivals [lsort -real [lmap pin $sram_pins {get_property $pin arrival_max_rise}]]
  set all_arrivals [lsort -real [concat $register_arrivals $sram_arrivals]]
  puts [format "Slice clock: registers %.1f to %.1f ps, SRAM clock pins %.1f to %.1f ps, skew %.1f ps" \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] [lindex $sram_arrivals 0] \
    [lindex $sram_arrivals end] [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]
}

if {[info exists ::env(EQM_TRUNK_CELL)]} {
  source [file join [file dirname [info script]] top_trunk.tcl]
}

source [file join [file dirname [info script]] scan_order.tcl]

set ::clock_tree_built 1
source $::env(EQM_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
# Slice: the completion inputs are repaired for hold against a launch
# EQM_SLICE_CPL_HOLD_MIN (ps) from the mean register, earlier than the SDC's
# -25 ps. On record 026's second top, shift mode missed hold by 20.0 ps at FF
# at the cplN_valid ports: the slice's fast view asked 43.4 ps of hold at
# cpl_valid, and the top could add delay only on the port net, which the long
# setup paths into the intake share. Delay on the short paths inside the slice
# lowers the view's hold figure instead. Sign-off still times the slice with
# the SDC's own budget.
if {[info exists ::env(EQM_SLICE_CPL_HOLD_MIN)]} {
  set cpl_inputs [get_ports {cpl_valid cpl_data* cpl_wake}]
  set_input_delay {*}[at_mean_arrival clk_core] -min $::env(EQM_SLICE_CPL_HOLD_MIN) $cpl_inputs
  puts "Completion inputs: [llength $cpl_inputs] ports held for hold from $::env(EQM_SLICE_CPL_HOLD_MIN) ps"
}
estimate_parasitics -placement
# Delay cells for hold repair, which the platform's list of unused cells bars
if {[info exists ::env(EQM_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(EQM_HOLD_DELAY_CELLS)]
}

# Hold endpoints before repair, scan inputs apart
set hold_endpoints [dict create]
foreach path [find_timing_paths -path_delay min -slack_max [expr {$::env(HOLD_SLACK_MARGIN) - 0.001}] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set hold_endpoints [get_full_name [get_property $path endpoint]] 1
}
puts [format "Hold before repair: %d endpoints below %s ps, %d of them scan inputs" [dict size $hold_endpoints] \
  $::env(HOLD_SLACK_MARGIN) [llength [lsearch -all [dict keys $hold_endpoints] */SI]]]

repair_timing_helper
detailed_placement
check_placement -verbose

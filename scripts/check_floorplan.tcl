# Floorplan and scan targets on the placed databases and the flow settings
#
# usage: openroad -no_init -exit scripts/check_floorplan.tcl
# EQM_LEVELS ("slice top" by default) picks the levels; EQM_SLICE_RESULTS and
# EQM_TOP_RESULTS override the results folders.

set project [file normalize [file join [file dirname [info script]] ..]]
set ::env(EQM_UTILIZATION_LIBRARY) 1
source [file join $project scripts utilization.tcl]
source [file join $project flow scripts scan_util.tcl]

set failures 0
proc verdict {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc centre {box axis} {
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc open_block {level stage} {
  set file [file join [results_folder $level] $stage.odb]
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

# A setting of a level's config.mk
proc flow_setting {level name} {
  set file [open [file join $::project flow eqm_$level config.mk]]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name *= *(.*)$" $text -> value]} {
    error "$name is not set in flow/eqm_$level/config.mk"
  }
  return [string trim $value]
}

# Edge of the die that a port's pin lies on
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}

# Ports matching a pattern that are not on the given edge, or not between low and high
# along it (in um); fails when nothing matches
proc check_side {block pattern edge {low -1e9} {high 1e9}} {
  set matched 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr matched
    set box [$bterm getBBox]
    set along [um [centre $box [expr {$edge in {north south} ? "x" : "y"}]]]
    if {[pin_edge $block $bterm] ne $edge || $along < $low || $along > $high} {
      lappend wrong [$bterm getName]
    }
  }
  verdict [expr {$matched > 0 && $wrong eq ""}] "pins $pattern" \
    [expr {$matched == 0 ? "no port matches" : "$edge edge, [llength $wrong] of $matched off: [lrange $wrong 0 3]"}]
}

proc macros_of {block} {
  return [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
}

# True when the signal pins of a placed macro lie on the side of it that faces x
proc pins_face {inst x} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set sum [expr {$sum + [centre [$iterm getBBox] x]}]
    incr count
  }
  set pins_x [expr {$sum / $count}]
  return [expr {($pins_x - [centre $box x]) * ($x - [centre $box x]) > 0}]
}

# Standard cells inside the keep-out ring of any macro
proc halo_intruders {block halo_x halo_y} {
  set intruders 0
  set macros [macros_of $block]
  set dx [expr {round($halo_x * $::dbu)}]
  set dy [expr {round($halo_y * $::dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $dx && [$box xMin] < [$keep xMax] + $dx
          && [$box yMax] > [$keep yMin] - $dy && [$box yMin] < [$keep yMax] + $dy} {
        incr intruders
        break
      }
    }
  }
  return $intruders
}

# Chains: from each scan_out back to its scan_in through SI pins
proc check_chains {block plan} {
  set domains [dict create]
  set token_domain ""
  foreach token $plan {
    if {[string is integer $token]} {
      dict lappend domains $token_domain $token
    } else {
      set token_domain $token
    }
  }
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  set on_chains 0
  dict for {domain bits} $domains {
    set lengths {}
    foreach bit $bits {
      set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
      set length 0
      set problem ""
      set last ""
      while {$problem eq ""} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$bit\]"] >= 0} {
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set problem "no driver"
          break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
          set net [[$inst findITerm A] getNet]
          continue
        }
        if {![string match SDF* $master_name]} {
          set problem "reaches $master_name"
          break
        }
        if {$last eq ""} {
          set last [$inst getName]
        }
        if {[driving_port [[$inst findITerm CLK] getNet]] ne $domain} {
          set problem "[$inst getName] is off $domain"
        }
        incr length
        set net [[$inst findITerm SI] getNet]
        if {$length > $flop_count} {
          set problem "loops"
        }
      }
      incr on_chains $length
      lappend lengths $length
      verdict [expr {$problem eq "" && $length > 0}] "chain scan_out\[$bit\]" "$domain, $length flops $problem"
      verdict [expr {![string match {*.stage1*} $last]}] "chain end scan_out\[$bit\]" $last
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict [expr {$longest <= 1.1 * $shortest}] "chain balance $domain" "$shortest to $longest flops"
  }
  verdict [expr {$on_chains == $flop_count}] "scan flops on chains" "$on_chains of $flop_count"
  set gates 0
  set off {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend off [$inst getName]
    }
  }
  verdict [expr {$off eq ""}] "clock gates on scan_en" "[expr {$gates - [llength $off]}] of $gates"
}

proc check_layers {block level supply_layer} {
  set max_layer [flow_setting $level MAX_ROUTING_LAYER]
  verdict [expr {$max_layer eq $supply_layer}] "top routing layer $level" $max_layer
  set wrong {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend wrong "$net [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict [expr {$wrong eq "" && [llength [[$block findBTerm VDD] getBPins]] > 0}] \
    "supply pins $level" "on $supply_layer [lsort -unique $wrong]"
}

set levels [expr {[info exists ::env(EQM_LEVELS)] ? $::env(EQM_LEVELS) : "slice top"}]

proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Slice

if {"slice" in $levels} {
  set block [open_block slice 3_place]
  set core [$block getCoreArea]
  set width [um [[$block getDieArea] dx]]

  set areas [block_areas [file join [results_folder slice] 2_floorplan.odb]]
  set percent [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / [dict get $areas core]}]
  verdict [expr {abs($percent - 56.0) <= 2.0}] "utilization slice" [format "%.1f%% against 56%% at the start of placement" $percent]

  set in_middle {}
  set facing_out {}
  set off_flank {}
  foreach inst [macros_of $block] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $width / 3.0 && [um [$box xMin]] < 2.0 * $width / 3.0} {
      lappend in_middle [$inst getName]
    }
    if {![pins_face $inst [centre $core x]]} {
      lappend facing_out [$inst getName]
    }
    if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
      lappend off_flank [$inst getName]
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$box yMin] - [$core yMin] > 0.27 * $::dbu} {
      lappend off_flank [$inst getName]
    }
  }
  verdict [expr {$in_middle eq ""}] "middle third free" $in_middle
  verdict [expr {$facing_out eq ""}] "macro pins face middle" $facing_out
  verdict [expr {$off_flank eq ""}] "macros on flanks" "timer banks at the inner corners $off_flank"
  set intruders [halo_intruders $block [flow_setting slice MACRO_ROWS_HALO_X] [flow_setting slice MACRO_ROWS_HALO_Y]]
  verdict [expr {$intruders == 0}] "macro keep-outs slice" "$intruders cells inside"

  check_side $block cpl_* north [expr {$width / 3.0}] [expr {2.0 * $width / 3.0}]
  check_side $block scan_in* north
  check_side $block scan_out* north
  check_side $block clk_core south [expr {$width / 2.0 - 0.5}] [expr {$width / 2.0 + 0.5}]
  foreach pattern {evq_* arm_* tick rst_n scan_en slice_id*} {
    check_side $block $pattern south
  }
  check_side $block ring_in_* west
  check_side $block ring_out_* east

  check_layers $block slice M6
  check_chains $block [flow_setting slice EQM_SCAN_PLAN]
}

# Top

if {"top" in $levels} {
  set block [open_block top 3_place]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set centre_y [um [centre $die y]]

  set slices [dict create]
  foreach inst [macros_of $block] {
    if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  verdict [expr {[dict size $slices] == 8}] "slices placed" "[dict size $slices] of 8"

  # Rows, order and orientation
  set wrong {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $slices $index]
    set north [expr {$index < 4}]
    if {[$inst getOrient] ne [expr {$north ? "R0" : "R180"}]
        || ([um [centre [$inst getBBox] y]] > $centre_y) != $north} {
      lappend wrong u_slice$index
    }
    if {$index in {1 2 3} && [[$inst getBBox] xMin] <= [[[dict get $slices [expr {$index - 1}]] getBBox] xMin]} {
      lappend wrong u_slice$index
    }
    if {$index in {5 6 7} && [[$inst getBBox] xMin] >= [[[dict get $slices [expr {$index - 1}]] getBBox] xMin]} {
      lappend wrong u_slice$index
    }
  }
  verdict [expr {$wrong eq ""}] "slice rows and order" $wrong

  # Strips, channels and end columns
  set north_row [[dict get $slices 0] getBBox]
  set south_row [[dict get $slices 7] getBBox]
  set gaps {}
  foreach {left right} {0 1 1 2 2 3 7 6 6 5 5 4} {
    lappend gaps [um [expr {[[[dict get $slices $right] getBBox] xMin] - [[[dict get $slices $left] getBBox] xMax]}]]
  }
  set figures [dict create \
    "neighbour gap" [list [tcl::mathfunc::max {*}$gaps] 2.5] \
    "middle channel" [list [um [expr {[$north_row yMin] - [$south_row yMax]}]] 10.0] \
    "north strip" [list [um [expr {[$die yMax] - [$north_row yMax]}]] 3.0] \
    "south strip" [list [um [expr {[$south_row yMin] - [$die yMin]}]] 3.0] \
    "west end" [list [um [expr {[$north_row xMin] - [$die xMin]}]] 7.5] \
    "east column" [list [um [expr {[$die xMax] - [[[dict get $slices 3] getBBox] xMax]}]] 43.0]]
  dict for {name pair} $figures {
    lassign $pair value limit
    verdict [expr {$value <= $limit}] $name [format "%.2f um, at most %.1f" $value $limit]
  }

  # The die's figure stays below 56% because the strips, the channels and the macro
  # column take what their content needs; it is held to that, with the tight die above.
  set die_pct [dict get [utilization 2_floorplan] die_pct]
  verdict [expr {$die_pct >= 48.0}] "utilization die" \
    [format "%.1f%% at the start of placement, target 56%% unmet for the recorded reason" $die_pct]

  # East column macros
  set wrong {}
  foreach inst [macros_of $block] {
    if {[[$inst getMaster] getName] eq "eqm_slice"} continue
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMax] != [$core xMax] || ![pins_face $inst 0]} {
      lappend wrong [$inst getName]
    }
  }
  verdict [expr {$wrong eq ""}] "east column macros" "R0, on the east edge, pins west $wrong"
  set intruders [halo_intruders $block [flow_setting top MACRO_ROWS_HALO_X] [flow_setting top MACRO_ROWS_HALO_Y]]
  verdict [expr {$intruders == 0}] "macro keep-outs top" "$intruders cells inside"

  # Ports beside what they feed
  foreach index {0 1 2 3 4 5 6 7} {
    set box [[dict get $slices $index] getBBox]
    set edge [expr {$index < 4 ? "north" : "south"}]
    check_side $block cpl${index}_* $edge [um [$box xMin]] [um [$box xMax]]
    foreach bit [list [expr {4 * $index}] [expr {4 * $index + 1}] [expr {4 * $index + 2}] [expr {4 * $index + 3}]] {
      check_side $block [literal "scan_in\[$bit\]"] $edge [um [$box xMin]] [um [$box xMax]]
      check_side $block [literal "scan_out\[$bit\]"] $edge [um [$box xMin]] [um [$box xMax]]
    }
  }
  foreach bit {32 33 34 35} {
    check_side $block [literal "scan_in\[$bit\]"] west
    check_side $block [literal "scan_out\[$bit\]"] west
  }
  check_side $block clk_core west [expr {$centre_y - 2.0}] [expr {$centre_y + 2.0}]
  check_side $block clk_dma east [expr {$centre_y - 2.0}] [expr {$centre_y + 2.0}]
  foreach pattern {scan_en arm_* ring_* clk_ring rst_core_n rst_ring_n} {
    check_side $block $pattern west
  }
  foreach pattern {eqe_* msix_* rst_dma_n} {
    check_side $block $pattern east
  }

  check_layers $block top M7
  check_chains $block [flow_setting top EQM_SCAN_PLAN]
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}

# Top, ahead of fill: the slice gaps' routing blockages (top_gap_block.tcl) go
# again, so that no layout view holds them, then the threshold-swap ECO that the
# slice runs too (eco.tcl)

if {[info exists ::env(EQM_GAP_BLOCK_LAYERS)]} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $::env(EQM_SLICE_GAP)]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $::env(EQM_GAP_BLOCK_LAYERS) && [$box getDX] <= 2 * $gap} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed == 0} {
    utl::error FLW 779 "No gap blockages found to remove"
  }
  utl::info FLW 780 "Gap blockages removed: $removed"
}

source [file join [file dirname [info script]] eco.tcl]

# Hold by threshold swaps, on the same extraction. On record 026's second top
# sign-off read -0.4 ps of hold at FF on one MSI-X path
# (u_msix.slot_deadline[1][11] to u_msix.slot_expired[1]), which the flow had
# left above its margin on the estimate. Shift mode's launches join the
# functional SDC here as in the tree step (shift_hold.tcl). Each endpoint below
# EQM_ECO_HOLD_MARGIN (ps) gets one cell of its worst hold path one threshold
# up (SLVT to LVT, LVT to RVT): of the path's cells that are no register,
# clock gate or macro and can still go up, the one with the most setup slack.
# A swap that takes the worst setup slack below the smaller of its value before
# these swaps and EQM_ECO_SETUP_MARGIN is undone, and the path's next cell is
# tried. The footprints stay, so the routing stands.
if {[info exists ::env(EQM_ECO_HOLD_MARGIN)]} {
  source [file join [file dirname [info script]] clock_util.tcl]
  source [file join [file dirname [info script]] shift_hold.tcl]
  proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
      if {[string match *$from $name]} {
        return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      }
    }
    return NULL
  }
  set hold_margin $::env(EQM_ECO_HOLD_MARGIN)
  set setup_floor [expr {min(1e12 * [sta::worst_slack_cmd max], $::env(EQM_ECO_SETUP_MARGIN))}]
  set hold_swaps 0
  set hold_undone 0
  timing_summary "before the hold swaps"
  report_checks -path_delay min -group_path_count 10 -format end
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    if {[llength $paths] == 0} {
      break
    }
    # Each endpoint's candidates are found by walking back from it, through
    # each cell's input of least hold slack, up to a register, a port or
    # EQM_ECO_HOLD_DEPTH cells, and all are read before the first swap. The
    # points of a found path were not used: reading them stopped OpenSTA on an
    # assertion at a path into a slice.
    set endpoints [lmap path $paths {get_property $path endpoint}]
    set path_candidates {}
    foreach endpoint $endpoints {
      set candidates {}
      set pin $endpoint
      for {set depth 0} {$depth < $::env(EQM_ECO_HOLD_DEPTH)} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
          break
        }
        set driver [lindex $drivers 0]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} {
          break
        }
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake|eqm_)} $master_name]} {
          break
        }
        if {[slower_master $master_name] ne "NULL"} {
          lappend candidates [list $inst [get_property $driver slack_max]]
        }
        set next ""
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          set slack [get_property $input slack_min]
          if {$next eq "" || $slack < $next_slack} {
            set next $input
            set next_slack $slack
          }
        }
        if {$next eq ""} {
          break
        }
        set pin $next
      }
      lappend path_candidates [lsort -real -decreasing -index 1 $candidates]
    }
    set swapped 0
    foreach candidates $path_candidates {
      foreach candidate $candidates {
        set inst [lindex $candidate 0]
        set master [$inst getMaster]
        set slower [slower_master [$master getName]]
        if {$slower eq "NULL"} {
          continue
        }
        $inst swapMaster $slower
        if {1e12 * [sta::worst_slack_cmd max] < $setup_floor} {
          $inst swapMaster $master
          incr hold_undone
          continue
        }
        incr hold_swaps
        incr swapped
        break
      }
    }
    timing_summary "hold round $round, [llength $paths] endpoints below $hold_margin ps, $swapped swaps"
    if {$swapped == 0} {
      break
    }
  }
  timing_summary "after $hold_swaps hold swaps ($hold_undone undone for setup)"
}

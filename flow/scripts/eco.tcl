# Timing ECO on the routed database, ahead of fill
#
# Only threshold swaps are made (RVT to LVT, LVT to SLVT). They keep every
# footprint, pin and wire, so the routing stands as it is and only the GDS
# changes. repair_timing could not be used here: its swap crashes in the global
# router's callback on a database loaded after detailed routing.

set ::clock_tree_built 1
source $::env(EQM_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
set_propagated_clock [all_clocks]

# Parasitics from the routed wires, extracted in a session of its own
set ::env(EQM_EXTRACT_ODB) [file join $::env(OBJECTS_DIR) eco_routed.odb]
set ::env(EQM_EXTRACT_SPEF) [file join $::env(OBJECTS_DIR) eco.spef]
write_db $::env(EQM_EXTRACT_ODB)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract_spef.tcl] \
  >@ stdout 2>@ stderr
read_spef $::env(EQM_EXTRACT_SPEF)

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

proc timing_summary {label} {
  puts [format "ECO %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Each round takes every path that misses the margin and swaps the slowest
# stage on it that can still go one threshold down. Hold buffers are left
# alone, since they are there for their delay.
set margin $::env(EQM_ECO_SETUP_MARGIN)
set block [ord::get_db_block]
set swaps 0
timing_summary before
for {set round 1} {$round <= 30} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set chosen [dict create]
  foreach path $paths {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      # An output port ends the path and has no cell to swap
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && ![string match hold* $inst_name]
            && [faster_master [[$inst getMaster] getName]] ne "NULL"
            && $arrival - $previous > $best_delay} {
          set best $inst_name
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen $best 1
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  foreach inst_name [dict keys $chosen] {
    set inst [$block findInst $inst_name]
    $inst swapMaster [faster_master [[$inst getMaster] getName]]
    incr swaps
  }
  timing_summary "round $round, [llength $paths] paths, [dict size $chosen] swaps"
}
timing_summary "after $swaps swaps"

# Slew: the driver of each net over 90% of the kit's 320 ps goes one threshold
# down, which strengthens it within the same footprint. Sign-off's extraction
# read up to 8 ps more slew than the flow's on the same net.
set_max_transition 288 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach inst_name [dict keys $drivers] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [faster_master [[$inst getMaster] getName]] ne "NULL"} {
      $inst swapMaster [faster_master [[$inst getMaster] getName]]
      incr swapped
    }
  }
  puts "ECO slew round $round: [dict size $drivers] drivers over the limit, $swapped swapped"
  if {$swapped == 0} {
    break
  }
}
timing_summary "after the slew round"

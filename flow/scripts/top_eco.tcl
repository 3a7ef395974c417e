# Top: timing and electrical ECO on the routed and finished database, a stage of
# its own (FLOW_VARIANT eco, Makefile target top-eco)
#
# The flow's routed tops met its own figures, but sign-off's extraction of
# record 022's two tops read setup -19.8 and -42.7 ps at SS, functional hold
# -24.5 and -27.6 ps at FF, shift hold -30.5 and -29.6 ps at FF at the slices'
# scan inputs, slew over 320 ps on 39 to 46 pins and clock slew of 66.4 and
# 67.8 ps at TT. Here each is measured on the routed wires, extracted, and
# repaired with a margin:
#
# - Slew: the driver of each net whose pins see more than EQM_TOP_ECO_SLEW_MAX goes
#   up one size in its family (EQM_CLOCK_SLEW_FAMILIES), and a buffer already
#   at its family's largest size gets a second one, of the same cell and from
#   the same input net, for the far half of its loads. Clock nets are held to
#   EQM_TOP_ECO_CLOCK_SLEW_MAX at the slow corner in the same way.
# - Shift mode's scan inputs launch from the register nearest the scan clock's
#   mean over all three clocks' registers (sign-off's shift SDC), at each
#   corner's own time, where the flow's hold step launched them at one time
#   taken from the slow corner (shift_hold.tcl). Here every input is launched
#   at that register's time at the fast corner as well.
# - Setup, then hold: repair_timing on the extracted parasitics, with
#   EQM_TOP_ECO_SETUP_MARGIN and EQM_TOP_ECO_HOLD_MARGIN.
#
# The new and changed cells are then legalised with every other cell locked,
# the wires of each net whose pins changed are removed, and those nets are
# routed again, globally and in detail. The result is written as 6_1_fill.odb
# and .sdc of the eco variant, from which ORFS's do-6_report and do-gds write
# the final database, netlist, SPEF and GDS. The routed result is extracted
# once more and its figures go into the report beside those from before.

# Settings, which live here so that a change reruns this stage alone (an
# environment variable of the same name overrides each):
# - slew on signal nets, ps at any corner: 90% of the kit's 320 ps, the
#   margin that the flow's threshold swaps use (eco.tcl)
# - clock pin slew, ps at the slow corner: sign-off holds clock pins to 60 ps
#   at TT, and the slow corner reads more than TT on the same wires
# - setup margin, ps: on record 022's tops sign-off read setup about 20 and
#   40 ps worse than the flow's threshold swaps had left it in their session,
#   on the EQ base RAM's address, and on record 023's top, before this stage,
#   30.0 ps worse than this session on that path (-20.7 against +9.3 ps), with
#   hold and slew equal, so 40 ps are asked for here
# - hold margin, ps: the flow's hold margin after the tree is 5 ps; the hand-off
#   check of record 022 timed the flow's extraction of the top to sign-off's
#   figures, so 10 ps are left for the cells and wires that this stage adds
#   without parasitics until it extracts again
# - the least distance, um, from a buffer to its loads' centre for a repeater
#   halfway: record 023's first ECO left 32 long-wire buffers (wire*), all
#   BUFx24 already, at 346 to 369 ps
# - skew window, ps at the slow corner: 80 ps within the top, less 5; a
#   delay stage's estimated delay for counting the stages, ps; and the most
#   stages that the step may add before it leaves the skew to be listed
foreach {name value} {EQM_TOP_ECO_SLEW_MAX 288 EQM_TOP_ECO_CLOCK_SLEW_MAX 55
    EQM_TOP_ECO_SETUP_MARGIN 40 EQM_TOP_ECO_HOLD_MARGIN 10 EQM_TOP_ECO_SKEW_WINDOW 75
    EQM_TOP_ECO_SKEW_STAGE 15 EQM_TOP_ECO_SKEW_MAX_STAGES 60 EQM_TOP_ECO_REPEAT_DISTANCE 20} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EQM_ECO_IN_ODB) $::env(EQM_ECO_IN_SDC)
set ::script_dir [file dirname [info script]]
# mean_arrival, for shift_hold.tcl, and clock_buffer and move_loads
source [file join $::script_dir clock_util.tcl]
source [file join $::script_dir buffer_split.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set ::report_file [open [file join $::env(REPORTS_DIR) eco.rpt] w]
proc note {text} {
  puts "ECO: $text"
  puts $::report_file $text
  flush $::report_file
}

# Parasitics of the routed wires, extracted in a session of its own, since
# extract_parasitics drops the router's patch wires from the database it runs on
proc extract_and_read {tag} {
  set ::env(EQM_EXTRACT_ODB) [file join $::env(OBJECTS_DIR) eco_$tag.odb]
  set ::env(EQM_EXTRACT_SPEF) [file join $::env(OBJECTS_DIR) eco_$tag.spef]
  write_db $::env(EQM_EXTRACT_ODB)
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit [file join $::script_dir extract_spef.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EQM_EXTRACT_SPEF)
  }
  file delete $::env(EQM_EXTRACT_ODB)
}

# Worst slack (ps) and failing endpoints of one side at one corner
# (a path found by one search is gone after the next, so each is read at once)
proc corner_slack {side corner} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    return "no path"
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  return [format "%.1f ps (%d endpoints, worst at %s)" $slack $failing $endpoint]
}

# Pins over a slew limit: {pin_name slew} from the checker's violator list
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set_max_transition 320 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin_name slew]} {
      lappend found [list $pin_name $slew]
    }
  }
  return $found
}

proc clock_pin_slews {} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    lappend found [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  return $found
}

proc figures {label} {
  note "$label:"
  foreach name $::env(CORNERS) {
    note [format "  %s: setup %s, hold %s" $name [corner_slack max $name] [corner_slack min $name]]
  }
  set over [slew_violators 320]
  set worst 0.0
  foreach item $over {
    set worst [expr {max($worst, [lindex $item 1])}]
  }
  note [format "  slew over 320 ps: %d pins, worst %.1f ps" [llength $over] $worst]
  set clock_worst 0.0
  set clock_over 0
  foreach item [clock_pin_slews] {
    set slew [lindex $item 1]
    set clock_worst [expr {max($clock_worst, $slew)}]
    if {$slew > 60} {
      incr clock_over
    }
  }
  note [format "  clock pin slew: worst %.1f ps, %d pins over 60 ps" $clock_worst $clock_over]
  foreach clock {clk_core clk_dma} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "eqm_slice"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    note [format "  %s top registers: %.1f to %.1f ps at the slow corner, spread %.1f ps" $clock \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# Sizes: larger_master and split_buffer (buffer_split.tcl)

# A buffer centred on a point, driven by input_net, with a new output net of
# the given signal type
proc new_buffer {name master x y input_net sig_type} {
  set output_net [clock_buffer $name $master $x $y $input_net]
  $output_net setSigType $sig_type
  return $output_net
}

# A repeater of the same cell halfway between a buffer and the centre of its
# loads, which take their input from it; for a buffer at its family's largest
# size at least EQM_TOP_ECO_REPEAT_DISTANCE from its loads, whose net's slew is
# that of its wire
proc repeat_driver {inst name} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance < [ord::microns_to_dbu $::env(EQM_TOP_ECO_REPEAT_DISTANCE)]} {
    return 0
  }
  set new_net [new_buffer $name [$inst getMaster] [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] \
    $net [$net getSigType]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  return 1
}

# One round over the drivers of pins above a limit: size up, else repeat or
# split
proc fix_drivers {pins kind round} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers [dict create]
  foreach item $pins {
    lassign $item pin_name slew
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  set sized 0
  set split 0
  set repeated 0
  set left {}
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set larger [larger_master $master_name]
    set master [expr {$larger eq "" ? "NULL" : [$db findMaster $larger]}]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr sized
    } elseif {$kind ne "clock" && [regexp {^BUF} $master_name]
              && [repeat_driver $inst eco_repeat_$::eco_splits]} {
      incr ::eco_splits
      incr repeated
    } elseif {[regexp {^BUF} $master_name] && [split_buffer $inst eco_split_$::eco_splits]} {
      incr ::eco_splits
      incr split
    } else {
      lappend left [format "%s (%s, %.1f ps)" $name $master_name $slew]
    }
  }
  note [format "  %s round %d: %d drivers, %d sized up, %d repeated, %d split, %d left%s" $kind $round \
    [dict size $drivers] $sized $repeated $split [llength $left] \
    [expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]]
  return [expr {$sized + $repeated + $split}]
}
set ::eco_splits 0

# A cell's master, place and nets, to find what the ECO changed
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Skew within the top. Flat timing on record 022's tops read 121.0 and 121.2 ps
# of clk_core skew from the arm bus's first stage at the west end, the earliest,
# to the producer's registers in the east column, the latest, against 80 ps
# within the top and 100 across the block; the tree step balanced them on the
# placement estimate. On the extracted wires, the EQM_TOP_ECO_SKEW_WINDOW that
# holds the most top registers is found. Each leaf with a register ahead of it
# gets delay stages (EQM_BRANCH_DELAY_CELL) in front of its driver's clock
# input, one at a time, until it is inside; the leaf's own net and its
# parasitics stay as they are. Leaves behind the window are listed, and so is
# the whole step when it would take more than EQM_TOP_ECO_SKEW_MAX_STAGES
# stages. The slices' clock pins are left out, since the slices' flops sit
# about EQM_SLICE_FLOP_LATENCY behind them.
proc leaf_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc pad_early_leaves {clock window max_stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)]
  set leaves [dict create]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eqm_slice"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend leaves [[$driver getInst] getName] $pin
      }
    }
  }
  # The window that holds the most registers; leaves above it are only listed
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set best_start 0
  set best_inside 0
  set end 0
  for {set start 0} {$start < $count} {incr start} {
    while {$end < $count && [lindex $arrivals $end] <= [lindex $arrivals $start] + $window} {
      incr end
    }
    if {$end - $start > $best_inside} {
      set best_inside [expr {$end - $start}]
      set best_start $start
    }
  }
  set low [lindex $arrivals $best_start]
  set high [expr {$low + $window}]
  note [format "Skew: %s, %d top registers from %.1f to %.1f ps at the slow corner; the %.0f ps window from %.1f ps holds %d" \
    $clock $count [lindex $arrivals 0] [lindex $arrivals end] $window $low $best_inside]
  set early {}
  set late {}
  dict for {name pins} $leaves {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest > $high} {
      lappend late [list $latest [format "  late leaf %s: %d registers, %.1f to %.1f ps, left" $name \
        [llength $pins] $earliest $latest]]
    }
    if {$earliest < $low} {
      lappend early [list $name $pins $earliest]
    }
  }
  note "  [llength $late] late leaves, the latest:"
  foreach item [lrange [lsort -real -decreasing -index 0 $late] 0 19] {
    note [lindex $item 1]
  }
  # Stages needed, at about EQM_TOP_ECO_SKEW_STAGE ps each
  set needed 0
  foreach leaf $early {
    incr needed [expr {int(ceil(($low - [lindex $leaf 2]) / $::env(EQM_TOP_ECO_SKEW_STAGE)))}]
  }
  if {$needed > $max_stages} {
    note [format "  %d early leaves would need about %d delay stages, more than %d: none padded" [llength $early] \
      $needed $max_stages]
    return
  }
  set added 0
  foreach leaf $early {
    lassign $leaf name pins earliest
    set inst [$block findInst $name]
    set start $earliest
    for {set stage 0} {$stage < 8 && $earliest < $low} {incr stage} {
      set input [leaf_clock_input $inst]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      lassign [$inst getLocation] x y
      set buffer eco_skew_delay_$::eco_skew_stages
      incr ::eco_skew_stages
      set output_net [new_buffer $buffer $master [expr {$x - [$master getWidth]}] \
        [expr {$y + [$master getHeight] / 2}] [$input getNet] CLOCK]
      $input disconnect
      $input connect $output_net
      incr added
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    }
    note [format "  early leaf %s: %d registers, earliest %.1f to %.1f ps, %d stages" $name [llength $pins] \
      $start $earliest $stage]
  }
  note [format "  %d early leaves padded with %d stages" [llength $early] $added]
}
set ::eco_skew_stages 0

# Before

remove_fillers
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
extract_and_read before

# The functional SDC again, now that the clock arrivals that its port budgets
# count from are those of the extracted wires
set ::clock_tree_built 1
source $::env(EQM_SDC)
source [file join $::script_dir flow_constraints.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(EQM_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(EQM_HOLD_DELAY_CELLS)]
}
figures "Before, the routed database on its own extraction"

# Shift mode's launch of the inputs, at the slow corner from the scan clock's
# mean and at the fast corner from sign-off's shift register (shift_hold.tcl)
source [file join $::script_dir shift_hold.tcl]
note $::shift_fast_launch_note
figures "Before, with shift mode's launch"

# Repairs

global_route -start_incremental
pad_early_leaves clk_core $::env(EQM_TOP_ECO_SKEW_WINDOW) $::env(EQM_TOP_ECO_SKEW_MAX_STAGES)
figures "After the skew stages"
note "Slew, limit $::env(EQM_TOP_ECO_SLEW_MAX) ps on signal nets, $::env(EQM_TOP_ECO_CLOCK_SLEW_MAX) ps on clock pins:"
for {set round 1} {$round <= 3} {incr round} {
  set changed [fix_drivers [slew_violators $::env(EQM_TOP_ECO_SLEW_MAX)] slew $round]
  set clock_pins {}
  foreach item [clock_pin_slews] {
    if {[lindex $item 1] > $::env(EQM_TOP_ECO_CLOCK_SLEW_MAX)} {
      lappend clock_pins $item
    }
  }
  incr changed [fix_drivers $clock_pins clock $round]
  if {$changed == 0} {
    break
  }
}

# Setup first, keeping the hold buffers (a trial that let setup repair remove
# buffers and repaired setup again after hold left 8 endpoints 7.7 ps short of
# hold at SS at the slices' cpl_valid pins), then hold, which keeps setup
repair_timing -setup -setup_margin $::env(EQM_TOP_ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(EQM_TOP_ECO_HOLD_MARGIN) -verbose
figures "After repair, before legalisation (new nets without parasitics)"

# A trial of the script on an unrouted database stops here
if {[info exists ::env(EQM_TOP_ECO_TRIAL)]} {
  note "Trial: stopped before legalisation"
  close $::report_file
  exit
}

# Legalise only the new and changed cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The new and changed cells keep a site from their neighbours: with none, the
# router found no access point at a scan enable pin beside them (DRT-1231) on
# two trials of record 023, on the pin of a flop that the stage had not changed,
# even with its net's wires removed
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -instances [get_cells [lmap inst $moved {string map {[ \\[ ] \\]} [$inst getName]}]] \
  -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] ne [dict get $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Wires of every net on a new or changed cell go, and those nets are routed again
set changed_cells 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
# The detailed router stopped eleven minutes in on record 023's first ECO with
# DRT-1231 (no access point) at a scan enable pin beside a changed cell, on a
# net that was not changed, and again with the same row's neighbours within
# 1 um rerouted. The signal nets of every cell within 2 um of a changed cell,
# in its row and the rows above and below, are routed again too, clock nets
# apart.
proc row_key {inst} {
  lassign [$inst getLocation] x y
  return "$y/[expr {$x / [ord::microns_to_dbu 2.0]}]"
}
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict lappend bins [row_key $inst] $inst
  }
}
set reach [ord::microns_to_dbu 2.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set bin [expr {$x / [ord::microns_to_dbu 2.0]}]
  foreach {row offset} [concat {*}[lmap row {-1 0 1} {concat {*}[lmap offset {-2 -1 0 1 2} {list $row $offset}]}]] {
    set key "[expr {$y + $row * $row_height}]/[expr {$bin + $offset}]"
    if {![dict exists $bins $key]} {
      continue
    }
    foreach other [dict get $bins $key] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
            && ![dict exists $rerouted [$net getName]]} {
          dict set rerouted [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note [format "Changed cells: %d, nets rerouted: %d, %d of them only beside a changed cell" $changed_cells \
  [dict size $rerouted] $neighbours]
global_route -end_incremental

set route_args [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# A pin still without an access point (read from the router's own messages,
# since the error carries only its number) has its cell moved by the detailed
# placer, with every other cell locked, and the cell's nets lose their wires
# and are routed again; the router then runs again, four times at most. On
# record 023's trials a scan flop in the middle channel that the stage had
# not changed kept failing so, with its net's wires removed and with the new
# cells a site away from it.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error $message
  }
  global_route -start_incremental
  set nudged {}
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message at $pin_name, whose cell is not found"
    }
    lappend nudged $inst
    note "Detailed route, attempt $attempt: no access point at $pin_name, its cell moved"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $nudged {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  }
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $nudged {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}
set violations [detailed_route_num_drvs]
note "Detailed route: $violations violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# After, on a new extraction of the routed result
extract_and_read after
figures "After, the rerouted database on its own extraction"
close $::report_file

write_db $::env(EQM_ECO_OUT_ODB)
write_sdc -no_timestamp $::env(EQM_ECO_OUT_SDC)
if {$violations > 0} {
  utl::error FLW 761 "The ECO's detailed route left $violations violations"
}

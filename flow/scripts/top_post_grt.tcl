# Top, after global routing and the flow's repair on the global route's
# parasitics: larger drivers for the nets that the routed wires will slow most
#
# Nets from the middle channel to a port strip cross a row of slices, where no
# cell can stand, so they cannot be repeated there. On record 025's top six of
# them, driven by a BUFx4f in a port strip, ran 118 um down a slice gap on M5
# and 40 to 80 um along M4, and read up to 364.8 ps of slew in sign-off's
# extraction at SS (320 allowed). The flow's repair here, which aims 20% inside
# the limit (SLEW_MARGIN), left them as they were, so on the global route's
# parasitics they read under 256 ps, and the routed wires gave at least 1.43
# times that estimate. The
# driver of each net with a pin over EQM_GRT_SLEW_MAX on this estimate at any
# corner goes one size up its family (EQM_CLOCK_SLEW_FAMILIES), for up to
# EQM_GRT_SLEW_ROUNDS rounds; the resized cells are then legalised and their
# nets routed again, globally. Drivers with no larger size are counted and left.

source [file join [file dirname [info script]] buffer_split.tcl]

set block [ord::get_db_block]
set limit $::env(EQM_GRT_SLEW_MAX)

# Pins over a slew limit at any corner: {pin_name slew}, worst first
proc grt_slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin_name slew]} {
      lappend found [list $pin_name $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

set resized 0
set left [dict create]
for {set round 1} {$round <= $::env(EQM_GRT_SLEW_ROUNDS)} {incr round} {
  set pins [grt_slew_violators $limit]
  if {$round == 1} {
    puts "Global route slew: worst pins on the global route's parasitics before sizing"
    foreach entry [lrange $pins 0 9] {
      puts [format "  %s %s ps" {*}$entry]
    }
  }
  set drivers [dict create]
  foreach entry $pins {
    set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set larger [larger_master [[$inst getMaster] getName]]
    if {$larger eq ""} {
      dict set left $name [[$inst getMaster] getName]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr sized
  }
  incr resized $sized
  utl::info FLW 790 [format "Global route slew round %d: %d pins over %s ps, %d drivers, %d sized up" \
    $round [llength $pins] $limit [dict size $drivers] $sized]
  if {$sized == 0} {
    break
  }
}
set pins [grt_slew_violators $limit]
set_max_transition 320 [current_design]
utl::info FLW 791 [format "Global route slew: %d drivers sized up, %d pins still over %s ps (worst %s), %d drivers with no larger size" \
  $resized [llength $pins] $limit [expr {[llength $pins] > 0 ? [lindex $pins 0 1] : "none"}] [dict size $left]]
dict for {name master} $left {
  puts "  no larger size: $name ($master)"
}

if {$resized > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  write_guides $::env(RESULTS_DIR)/route.guide
}

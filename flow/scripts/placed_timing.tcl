# Placed timing at the slow corner: worst paths per clock and failing endpoints by unit

# Unit instance (u_*) at the first level of the name; "(port)" for a port and
# "(level)" for a cell of the level itself
proc unit_of {pin_name} {
  set parts [split $pin_name ./]
  if {[llength $parts] == 1} {
    return "(port)"
  }
  return [expr {[string match u_* [lindex $parts 0]] ? [lindex $parts 0] : "(level)"}]
}

proc path_pin {path key} {
  return [get_full_name [get_property $path $key]]
}

set corner_args [expr {[info exists ::env(CORNERS)] ? [list -corner slow] : {}}]
estimate_parasitics -placement

set lines {}
foreach {name command} {setup {report_worst_slack -max -digits 1} hold {report_worst_slack -min -digits 1} tns {report_tns -digits 1}} {
  tee -quiet -variable text $command
  lappend lines "All corners, $name: [string trim $text]"
}

proc path_lines {title paths} {
  set lines [list "" $title [format "%8s  %-18s %-18s %s" slack from_unit to_unit "startpoint -> endpoint"]]
  foreach path $paths {
    set from [path_pin $path startpoint]
    set to [path_pin $path endpoint]
    lappend lines [format "%8.1f  %-18s %-18s %s -> %s" [get_property $path slack] \
      [unit_of $from] [unit_of $to] $from $to]
  }
  return $lines
}

set registers [all_registers]
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set common [list -path_delay max -group_path_count 5 -endpoint_path_count 1 -path_group $clock {*}$corner_args]
  lappend lines {*}[path_lines "Worst paths on $clock (ps)" [find_timing_paths {*}$common]]
  lappend lines {*}[path_lines "Worst register-to-register paths on $clock (ps)" \
    [find_timing_paths {*}$common -from $registers -to $registers]]

  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -path_group $clock {*}$corner_args]
  set by_unit [dict create]
  foreach path $failing {
    dict incr by_unit [unit_of [path_pin $path endpoint]]
  }
  lappend lines "Failing endpoints on $clock by unit: [llength $failing]"
  dict for {unit count} $by_unit {
    lappend lines [format "  %-18s %6d" $unit $count]
  }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open [file join $::env(REPORTS_DIR) 3_placed_timing.rpt] w]
  puts $file $text
  close $file
}

# Flat timing of one mode at one corner, in sta, started by flat_timing.sh

set root [file normalize [file join [file dirname [info script]] ..]]
set level $env(EQM_FLAT_LEVEL)
set mode $env(EQM_FLAT_MODE)
set corner $env(EQM_FLAT_CORNER)
set session $env(EQM_FLAT_SESSION)
set record [open [file join $session record.tsv] w]

proc record {args} {
  puts $::record [join $args \t]
  flush $::record
}

proc require_file {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

# Liberty
# The standard cells come first, so that their ps and fF are the session's units.
foreach file $env(EQM_FLAT_LIBERTY) {
  read_liberty [require_file $file]
}

# Netlists and parasitics
set slice_spef $env(EQM_SLICE_SPEF)
if {$level eq "flat"} {
  read_verilog [require_file $env(EQM_TOP_NETLIST)]
  read_verilog [require_file $env(EQM_SLICE_NETLIST)]
  link_design -no_black_boxes eqm_top
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eqm_slice" *] { get_full_name $cell }]]
  if {[llength $slices] != 8} {
    error "the top holds [llength $slices] instances of eqm_slice, not 8"
  }
  read_spef [require_file $env(EQM_TOP_SPEF)]
  foreach slice $slices {
    read_spef -path $slice [require_file [string map [list \{instance\} $slice] $slice_spef]]
  }
} else {
  read_verilog [require_file $env(EQM_SLICE_NETLIST)]
  link_design -no_black_boxes eqm_slice
  set slices {}
  read_spef [require_file [string map [list \{instance\} u_slice0] $slice_spef]]
}

# Annotation
# Only a driver whose net has a load needs parasitics. CTS dummy loads and unused
# input ports drive nothing and are listed without them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    lappend missing "$name (in part)"
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "none"} {
    set connected [[sta::get_port_pin_error driver $name] connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
      incr loads [[$connected next] is_load]
    }
    $connected finish
    if {$loads} {
      lappend missing $name
    }
  } elseif {[string trim $line] ne ""} {
    error "unparsed line of report_parasitic_annotation: $line"
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers with loads lack parasitics, among them [join [lrange $missing 0 4] {, }]"
}

# Constraints
# The SDCs measure their port budgets on the built tree, so every clock is
# propagated from here on.
set constraints [file join $root constraints]
if {[info exists env(EQM_CONSTRAINTS)]} {
  set constraints $env(EQM_CONSTRAINTS)
}
set ::clock_tree_built 1
if {$level eq "flat"} {
  source [require_file [file join $constraints eqm_top.$mode.sdc]]

  # The top's SDC lists only the top's own macros among the typical-only views.
  # The slices' context banks get the slice's 10% here, as in the slice's SDC.
  set banks [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $banks
  set_timing_derate -late 1.10 -cell_delay $banks
} else {
  source [require_file [file join $constraints eqm_slice.$mode.sdc]]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# Slack, TNS and failing endpoints
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  error "no constrained endpoint"
}
set summary [list $level $mode $corner $endpoints]
foreach side {max min} {
  lappend summary [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]
}
record summary {*}$summary

# Region of a full name: its slice instance, or the design itself
set home [expr {$level eq "flat" ? "top" : "eqm_slice"}]
proc region {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::slices} {
    return $head
  }
  return $::home
}

# The path's pins run from the endpoint back through the startpoint into the
# launching clock's tree, which always starts at the top, so the walk stops at
# the startpoint.
proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set regions {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[region $name] ni $regions} {
      lappend regions [region $name]
    }
    if {$name eq $start} {
      break
    }
  }
  return [list [get_property $path_end slack] $start \
    [get_full_name [get_property $path_end endpoint]] \
    [join [lsort -dictionary $regions] ,]]
}

# Five worst paths of each kind
foreach {kind side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path_end [lrange $ends 0 4] {
    record path $level $mode $corner $kind [incr rank] {*}[describe $path_end]
  }
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 >> [file join $session worst_paths.txt]
}

# Hold inside the slices
# A hardened block's own run times its internals against port budgets, and the
# top's run sees only its Liberty view, so the flat run is the first to time
# the slice with its real neighbours and clock arrival.
proc worst_hold {args} {
  set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list none - - -]
  }
  return [describe [lindex $ends 0]]
}

if {$level eq "flat"} {
  foreach slice $slices {
    set cells [get_cells $slice/*]
    record slicehold $level $mode $corner $slice internal {*}[worst_hold -from $cells -to $cells]
    record slicehold $level $mode $corner $slice endpoints {*}[worst_hold -to $cells]
  }
} else {
  set cells [get_cells *]
  record slicehold $level $mode $corner eqm_slice internal {*}[worst_hold -from $cells -to $cells]
  record slicehold $level $mode $corner eqm_slice endpoints {*}[worst_hold]
}

# Clock figures
if {$env(EQM_FLAT_CLOCKS)} {
  source [file join $root scripts clock_figures.tcl]
}

record complete
close $record

# Stand-alone copy of one SDC for one corner, with the mean clock arrivals as numbers

set platform $::env(PLATFORM_DIR)
set corner $::env(EQM_HANDOFF_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set odb $::env(EQM_HANDOFF_ODB)
set spef $::env(EQM_HANDOFF_SPEF)
set sdc $::env(EQM_HANDOFF_SDC)
set out $::env(EQM_HANDOFF_OUT)
set commit $::env(EQM_HANDOFF_COMMIT)
if {$commit eq ""} {
  error "no commit given for $out"
}

# Cell and macro views
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2\[12\]*]
  }
}
foreach lib $::env(EQM_HANDOFF_LIBS) {
  read_liberty $lib
}

# Routed layout and its parasitics
read_db $odb
read_spef $spef
report_parasitic_annotation

# The SDC as sign-off reads it on a routed layout
set ::clock_tree_built 1
source $sdc

# Lines that take the mean arrival
# Every use of an arrival variable must be a port delay of the form below, so
# that the copy can be written line by line. Anything else stops the script.
set file [open $sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set arrivals {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set arrivals $variable $clock
  }
}
if {![dict size $arrivals]} {
  error "$sdc has no at_mean_arrival line"
}

set delay_pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(\S.*)$}

# With scan_en held at 1, OpenSTA takes the clock gates' CLK to GCLK arcs as
# disabled and the gated registers drop out of the mean, although the gates pass
# the clock in shift mode. The arrivals are measured with scan_en free, on the
# same tree.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
set means {}
dict for {variable clock} $arrivals {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "$clock has no propagated arrival at the registers of [file tail $odb]"
  }
  dict set means $variable [format %.1f $mean]
  puts "HANDOFF $corner $clock [format %.1f $mean] ps"
}

# Paths as seen from the project's root, for the copy's comment
proc project_path {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# The copy
set database_time [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M}]
set copy {}
set first 1
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend copy "# Mean arrivals at the $corner corner, read from [project_path $odb] (written $database_time)"
    lappend copy "# with [project_path $spef] at commit $commit. Input delays add the arrival and"
    lappend copy "# output delays subtract it, so that every budget still counts from the mean."
    lappend copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lappend copy "set ${variable}_arrival [dict get $means $variable] ;# ps, $clock"
    lappend copy "set $variable {-clock $clock}"
    continue
  }
  if {[regexp $delay_pattern $line -> indent command variable side value rest] && [dict exists $means $variable]} {
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend copy "$indent$command {*}\$$variable $side \[expr {$value $sign \$${variable}_arrival}\] $rest"
    continue
  }
  foreach variable [dict keys $means] {
    if {[regexp "\\\$$variable\\M" $line]} {
      error "[file tail $sdc]: unparsed use of \$$variable: $line"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "[file tail $sdc]: unparsed line: $line"
  }
  lappend copy $line
  if {$first} {
    lappend copy "# Hand-off copy for the $corner corner, written by scripts/handoff/handoff_sdc.tcl from $sdc"
    set first 0
  }
}

set file [open $out w]
puts $file [join $copy "\n"]
close $file
puts "HANDOFF wrote $out"

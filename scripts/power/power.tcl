# Power of one level at the typical corner from its netlist, parasitics and activity

suppress_msg 1212
foreach lib $::env(EQM_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EQM_POWER_NETLIST)
link_design $::env(EQM_POWER_TOP)

# Parasitics, with the SPEF's own hierarchy divider
set spef $::env(EQM_POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Loaded drivers without parasitics. Clock tree dummy loads and unused inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated 0
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set others 1
  } else {
    set net [get_nets -quiet $name]
    set others 0
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
    puts "no parasitics: $name"
    incr unannotated
  }
}
puts "PARASITICS unannotated $unannotated"

set ::clock_tree_built $::env(EQM_POWER_CLOCK_TREE)
read_sdc $::env(EQM_POWER_SDC)

read_vcd -scope $::env(EQM_POWER_SCOPE) $::env(EQM_POWER_VCD)
report_activity_annotation

# Hard blocks
set macros {}
set macro_names {}
foreach name $::env(EQM_POWER_MACROS) {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
    lappend macros $inst
    lappend macro_names [get_full_name $inst]
  }
}

# Standard-cell pins whose activity comes neither from the dump nor from a clock
set pin_count 0
set missing {}
foreach inst [get_cells -hierarchical *] {
  if {[get_full_name $inst] in $macro_names} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ni {vcd clock constant}} {
      lappend missing [get_full_name $pin]
    }
  }
}
foreach pin [lrange $missing 0 19] {
  puts "no activity: $pin"
}
puts "ACTIVITY pins $pin_count missing [llength $missing]"

# Power
report_power
set macro_mw 0.0
foreach inst $macros {
  set macro_mw [expr {$macro_mw + 1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set total_mw [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
puts [format "POWER total_mw %.6f macro_mw %.6f macros %d cells_mw %.6f" \
  $total_mw $macro_mw [llength $macros] [expr {$total_mw - $macro_mw}]]

# After the clock tree: branch delays and the trunk, then the port budgets from
# the built tree and timing repair

source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(EQM_CLOCK_RC_LAYER)
set_propagated_clock [all_clocks]

# Slice: the ungated branch is delayed to the mean of the gated flops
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

  refresh_timing
  set target [mean_arrival $gated_pins]
  set pin_box [[$block findBTerm clk_core] getBBox]
  set row_y [[$block getCoreArea] yMin]
  set row_height [[$ungated_root getMaster] getHeight]
  delay_branch clk_core_ungated_delay [[ord::get_db] findMaster $::env(EQM_BRANCH_DELAY_CELL)] \
    [$block findNet clk_core] [list [$ungated_root findITerm A]] $ungated_pins $target \
    [expr {[$pin_box xMax] + [ord::microns_to_dbu 2.0]}] [expr {$row_y + 4.5 * $row_height}]
  detailed_placement
}

if {[info exists ::env(EQM_TRUNK_CELL)]} {
  source [file join [file dirname [info script]] top_trunk.tcl]
}

set ::clock_tree_built 1
source $::env(EQM_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics -placement
# Delay cells for hold repair, which the platform's list of unused cells bars
if {[info exists ::env(EQM_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(EQM_HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose

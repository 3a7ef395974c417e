# Endpoints behind the functional inputs in the flat netlist, in sta, started by shift_inputs.sh

set record [open $env(EQM_SHIFT_INPUTS_RECORD) w]

proc record {args} {
  puts $::record [join $args \t]
}

proc require_file {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

# Liberty and netlists
foreach file $env(EQM_SHIFT_INPUTS_LIBERTY) {
  read_liberty [require_file $file]
}
read_verilog [require_file $env(EQM_TOP_NETLIST)]
read_verilog [require_file $env(EQM_SLICE_NETLIST)]
link_design -no_black_boxes eqm_top

set slices [get_cells -quiet -filter "ref_name == eqm_slice" *]
if {[llength $slices] != 8} {
  error "the top holds [llength $slices] instances of eqm_slice, not 8"
}

# Leaf pins and ports on the flat net of a pin, across the slice boundaries,
# that are loads or drivers
proc flat_pins {pin role} {
  set pins {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_$role]} {
      lappend pins $other
    }
  }
  $connected finish
  return $pins
}

# Follow a scan enable back to its source. Only Liberty buffers and inverters
# are passed, and the source must be the scan_en port itself with an even
# number of inversions on the way. A tie cell, a gate or any other port stops
# the walk and is returned as the source.
proc scan_enable_source {pin} {
  set inversions 0
  set stages 0
  set visited [dict create]
  while {1} {
    set drivers [flat_pins $pin driver]
    if {[llength $drivers] != 1} {
      return [list fail "[llength $drivers] drivers on the net of [get_full_name $pin] (a constant if none)"]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      set port [get_full_name $driver]
      if {$port eq "scan_en" && $inversions % 2 == 0} {
        return [list pass "scan_en through $stages buffers and inverters, $inversions inverting"]
      }
      return [list fail "port $port after $inversions inversions"]
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {!([$cell is_buffer] || [$cell is_inverter])} {
      return [list fail "[get_full_name $instance] ([$cell name])"]
    }
    if {[dict exists $visited $instance]} {
      return [list fail "a loop through [get_full_name $instance]"]
    }
    dict set visited $instance 1
    incr stages
    if {[$cell is_inverter]} {
      incr inversions
    }
    set inputs {}
    set cell_pins [$instance pin_iterator]
    while {[$cell_pins has_next]} {
      set cell_pin [$cell_pins next]
      if {[get_property $cell_pin direction] eq "input"} {
        lappend inputs $cell_pin
      }
    }
    $cell_pins finish
    if {[llength $inputs] != 1} {
      error "[get_full_name $instance] ([$cell name]) has [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
  }
}

# Kind of an endpoint, and whether the hold argument covers it
proc classify {pin} {
  if {[$pin is_top_level_port]} {
    return [list "output port" fail [get_full_name $pin]]
  }
  set name [[$pin liberty_port] name]
  set instance [$pin instance]
  set cell [[$instance liberty_cell] name]
  if {[$pin is_driver]} {
    # A driver is listed as an endpoint when its net reaches no load. It
    # carries no check, so it is counted but not failed.
    if {![llength [flat_pins $pin load]]} {
      return [list "unloaded output" pass "$cell $name"]
    }
    return [list "other" fail "$cell $name"]
  }
  if {[string match SDFH* $cell]} {
    if {$name ne "D"} {
      return [list "scan $name" fail $cell]
    }
    lassign [scan_enable_source [$instance find_pin SE]] verdict source
    if {$verdict ne "pass"} {
      return [list "scan D off scan_en" fail "$cell, SE from $source"]
    }
    return [list "scan D" pass "$cell, SE from $source"]
  }
  if {[string match ICG* $cell]} {
    return [list "clock gate $name" fail $cell]
  }
  if {[string match fake* $cell]} {
    return [list "SRAM input" fail "$cell $name"]
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $cell]} {
    return [list "non-scan flop or latch" fail "$cell $name"]
  }
  return [list "other" fail "$cell $name"]
}

# Walk from every functional input
# The walk follows wires and combinational arcs only, so it stops at every
# register and macro pin. No SDC is read and -trace_arcs all passes
# disabled and constant arcs, so no case value can hide an endpoint.
set patterns {cpl*_valid cpl*_data* cpl*_wake arm_valid arm_data* eqe_credit msix_ack ring_in_data* ring_in_frame}
set ports [get_ports -quiet -filter "direction == input" $patterns]
if {![llength $ports]} {
  error "no input port matches $patterns"
}
foreach port $ports {
  set name [get_full_name $port]
  if {![regexp {^(cpl\d+|arm|eqe_credit|msix_ack|ring_in)(_|$|\[)} $name -> group]} {
    error "port $name belongs to no input group"
  }
  set loads [llength [flat_pins [sta::get_port_pin_error port $port] load]]
  set endpoints [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
  record port $group $name $loads [llength $endpoints]
  foreach endpoint $endpoints {
    lassign [classify $endpoint] kind verdict detail
    record endpoint $group $name [get_full_name $endpoint] $kind $verdict $detail
  }
}

record complete
close $record

# Scan chains stitched by placement

set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_util.tcl]

# Flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [driving_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 720 "No clock port found for scan flop [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Chains of each domain: equal stripes in x, each run as a serpentine of 5 um rows from the north
set plan [scan_plan]
foreach port [dict keys $flops] {
  if {![dict exists $plan $port]} {
    utl::error FLW 721 "Scan flops on $port have no chain in the scan plan"
  }
}

set row_pitch [ord::microns_to_dbu 5.0]
set summary {}
dict for {port bits} $plan {
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set chain_count [llength $bits]
  set total [llength $members]
  set index 0
  foreach bit $bits {
    set first [expr {$total * $index / $chain_count}]
    set last [expr {$total * [incr index] / $chain_count - 1}]
    set rows [dict create]
    foreach member [lrange $members $first $last] {
      dict lappend rows [expr {-[lindex $member 2] / $row_pitch}] $member
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap member $sorted {lindex $member 0}]
      set forward [expr {!$forward}]
    }

    # A chain must not end on the first stage of a synchronizer
    if {[string match {*.stage1*} [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The port gets a buffer of its own at the port, so that it never shares
    # the last flop's output net with the flop's functional loads
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $old_net
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $::env(EQM_SCAN_PORT_BUFFER)] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [$scan_out getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend summary "scan_in\[$bit\] $port [llength $order]"
  }
}

foreach line $summary {
  utl::info FLW 722 "Chain $line flops"
}

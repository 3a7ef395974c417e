# Floorplan helpers shared by both levels

# Instances of one master, in the order of their hierarchical names
proc instances_of {master_name} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

# Ports matching each pattern in turn, buses in bit order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {$matched eq ""} {
      utl::error FLW 701 "No port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc place_pin_on_edge {name edge position layer} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  switch $edge {
    north {set location [list $position $height]}
    south {set location [list $position 0]}
    west  {set location [list 0 $position]}
    east  {set location [list $width $position]}
  }
  set size [expr {$edge in {north south} ? {0.024 0.192} : {0.192 0.032}}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

proc inside_any {position intervals} {
  foreach {low high} $intervals {
    if {$position >= $low && $position <= $high} {
      return 1
    }
  }
  return 0
}

# Pins at a fixed pitch along one edge. Positions inside any of the keep-out
# intervals (pairs of low and high ends) are passed over.
proc place_pin_row {names edge start pitch layer {keep_out {}}} {
  set position $start
  foreach name $names {
    while {[inside_any $position $keep_out]} {
      set position [expr {$position + $pitch}]
    }
    place_pin_on_edge $name $edge $position $layer
    set position [expr {$position + $pitch}]
  }
}

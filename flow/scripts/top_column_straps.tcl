# Supply straps in the gaps between the east column's stacked macros

# The SRAM grid's halo covers the whole gap between two stacked macros, so the
# top grid's straps stop short of it and the rows in the gap were fed only along
# their rails from the column's west side. pdngen draws no strap limited to an
# area, so the shapes are drawn here and a second pdngen pass over the existing
# grid adds their vias.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

# Existing straps, which the new ones must keep clear of
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set existing(M5) {}
set existing(M6) {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M6}} {
        lappend existing([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swires($name) [odb::dbSWire_create $net ROUTED]
}

proc overlaps_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

set m5_width [dbu 0.12]
set m5_spacing [dbu 0.072]
set m5_pitch [dbu $::env(EQM_COLUMN_STRAP_PITCH)]
set m6_width [dbu 0.288]
set m6_spacing [dbu 0.096]
set margin [dbu 0.2]
set gaps 0
set straps 0
foreach lower $macros {
  set below [$lower getBBox]
  foreach upper $macros {
    set above [$upper getBBox]
    set height [expr {[$above yMin] - [$below yMax]}]
    set x0 [expr {max([$below xMin], [$above xMin])}]
    set x1 [expr {min([$below xMax], [$above xMax])}]
    if {$height <= 0 || $height > [dbu $::env(EQM_COLUMN_GAP_MAX)] || $x1 <= $x0} {
      continue
    }
    incr gaps

    # M5 pairs over the part of the gap that has a macro on both sides
    set y0 [expr {[$below yMax] + $margin}]
    set y1 [expr {[$above yMin] - $margin}]
    for {set x [expr {$x0 + [dbu 0.5]}]} {$x + 2 * $m5_width + $m5_spacing <= $x1 - [dbu 0.5]} {incr x $m5_pitch} {
      if {[overlaps_any $existing(M5) [expr {$x - $m5_spacing}] [expr {$y0 - $m5_spacing}] \
          [expr {$x + 2 * $m5_width + 2 * $m5_spacing}] [expr {$y1 + $m5_spacing}]]} {
        continue
      }
      odb::dbSBox_create $swires(VDD) $m5 $x $y0 [expr {$x + $m5_width}] $y1 STRIPE
      odb::dbSBox_create $swires(VSS) $m5 [expr {$x + $m5_width + $m5_spacing}] $y0 \
        [expr {$x + 2 * $m5_width + $m5_spacing}] $y1 STRIPE
      incr straps
    }

    # M6 pair from the wider macro's west edge to 1 um short of the east edge,
    # clear of the M6 ports there
    set middle [expr {([$below yMax] + [$above yMin]) / 2}]
    set west [expr {min([$below xMin], [$above xMin])}]
    set east [expr {$x1 - [dbu 1.0]}]
    set low [expr {$middle - $m6_spacing / 2 - $m6_width}]
    set high [expr {$middle + $m6_spacing / 2 + $m6_width}]
    if {[overlaps_any $existing(M6) $west [expr {$low - $m6_spacing}] $east [expr {$high + $m6_spacing}]]} {
      continue
    }
    odb::dbSBox_create $swires(VSS) $m6 $west $low $east [expr {$low + $m6_width}] STRIPE
    odb::dbSBox_create $swires(VDD) $m6 $west [expr {$high - $m6_width}] $east $high STRIPE
  }
}
utl::info FLW 760 "Column gaps: $gaps, with $straps M5 strap pairs"

# Vias between the new shapes and the grid around them
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name column_gaps -existing
add_pdn_connect -grid column_gaps -layers {M2 M5}
add_pdn_connect -grid column_gaps -layers {M5 M6}
add_pdn_connect -grid column_gaps -layers {M6 M7} -cut_pitch {0.08 0.08}
pdngen

# Utilization and SLVT share of the slice and of the whole die, at the start of
# placement, placed and routed; fails where the routed SLVT share exceeds 28%
#
# usage: openroad -no_init -exit scripts/utilization.tcl
# EQM_SLICE_RESULTS and EQM_TOP_RESULTS override the results folders of the two flows,
# and EQM_TOP_FINAL the top's routed database.

set build_folder [file normalize [file join [file dirname [info script]] .. build flow]]

proc results_folder {level} {
  set variable "EQM_[string toupper $level]_RESULTS"
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return [file join $::build_folder eqm_$level results asap7 eqm_$level base]
}

# EQM_TOP_FINAL names another routed top, such as the ECO stage's
# (build/flow/eqm_top/results/asap7/eqm_top/eco/6_final.odb)
proc stage_database {level stage} {
  if {$level eq "top" && $stage eq "6_final" && [info exists ::env(EQM_TOP_FINAL)]} {
    return $::env(EQM_TOP_FINAL)
  }
  return [file join [results_folder $level] $stage.odb]
}

# Core, standard-cell (taps included) and macro areas of one database in um2, with
# the macro area kept apart for the slices at the top, and the count of cells and
# of SLVT cells
proc block_areas {odb_file} {
  if {![file readable $odb_file]} {
    error "cannot read $odb_file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set to_um2 [expr {1.0 / double([$block getDbUnitsPerMicron]) ** 2}]
  set areas [dict create core [expr {[[$block getCoreArea] area] * $to_um2}] \
    cells 0.0 macros 0.0 slices 0 slice_outline 0.0 cell_count 0 slvt_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master getName] eq "eqm_slice"} {
      dict incr areas slices
      dict set areas slice_outline $area
    } elseif {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      dict incr areas cell_count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr areas slvt_count
      }
    }
  }
  if {[dict get $areas core] <= 0 || [dict get $areas cells] <= 0} {
    error "$odb_file has no core area or no standard cells"
  }
  return $areas
}

# The slice over its own core, and the die over the top's core with each slice
# counted as its cells and macros
proc utilization {stage} {
  set slice [block_areas [stage_database slice $stage]]
  set top [block_areas [stage_database top $stage]]
  if {[dict get $top slices] != 8} {
    error "the top at $stage holds [dict get $top slices] slices, not 8"
  }
  set slice_content [expr {[dict get $slice cells] + [dict get $slice macros]}]
  set die_content [expr {[dict get $top cells] + [dict get $top macros] + 8 * $slice_content}]
  return [dict create \
    slice_pct [expr {100.0 * $slice_content / [dict get $slice core]}] \
    die_pct [expr {100.0 * $die_content / [dict get $top core]}] \
    slice $slice top $top]
}

if {[info exists ::env(EQM_UTILIZATION_LIBRARY)]} {
  return
}

puts [format "%-12s %-6s %10s %10s %10s %8s %8s" stage level core_um2 cells_um2 macros_um2 util_pct slvt_pct]
set slvt_limit 28.0
set slvt_misses {}
foreach stage {2_floorplan 3_place 6_final} {
  if {$stage eq "6_final" && ![file exists [file join [results_folder slice] $stage.odb]]} {
    puts "6_final     not routed yet"
    continue
  }
  set figures [utilization $stage]
  set slice [dict get $figures slice]
  set top [dict get $figures top]
  set slice_cells [dict get $slice cell_count]
  set slice_slvt [dict get $slice slvt_count]
  set slice_share [expr {100.0 * $slice_slvt / $slice_cells}]
  set die_share [expr {100.0 * ([dict get $top slvt_count] + 8 * $slice_slvt) / ([dict get $top cell_count] + 8 * $slice_cells)}]
  puts [format "%-12s %-6s %10.0f %10.0f %10.0f %8.1f %8.1f" $stage slice [dict get $slice core] \
    [dict get $slice cells] [dict get $slice macros] [dict get $figures slice_pct] $slice_share]
  puts [format "%-12s %-6s %10.0f %10.0f %10.0f %8.1f %8.1f" $stage die [dict get $top core] \
    [expr {[dict get $top cells] + 8 * [dict get $slice cells]}] \
    [expr {[dict get $top macros] + 8 * [dict get $slice macros]}] [dict get $figures die_pct] $die_share]
  if {$stage eq "6_final"} {
    foreach {level share} [list slice $slice_share die $die_share] {
      if {$share > $slvt_limit} {
        lappend slvt_misses "$level [format %.1f $share]%"
      }
    }
  }
}
if {[llength $slvt_misses] > 0} {
  puts "UTILIZATION FAIL: SLVT share above $slvt_limit% at 6_final: [join $slvt_misses {, }]"
  exit 1
}

# Timing view of a routed level at one corner, or its abstract LEF
#
# Each corner is written in a session of its own: with several corners loaded,
# write_timing_model gives the fast view the slow corner's clock-to-output.

set platform $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS typical TT fast FF} $::env(EQM_VIEW_CORNER)]

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2\[12\]*]
  }
}
foreach lib $::env(EQM_VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(EQM_VIEW_ODB)

if {$::env(EQM_VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(EQM_VIEW_OUT)
  exit
}

# Driving cells are left out of the SDC for a view (EQM_TIMING_VIEW)
set ::env(EQM_TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $::env(EQM_VIEW_SPEF)
set_propagated_clock [all_clocks]
source $::env(EQM_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(EQM_VIEW_NAME)_$::env(EQM_VIEW_CORNER) \
  $::env(EQM_VIEW_OUT)

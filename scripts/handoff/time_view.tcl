# One mode and corner of a level, timed from the hand-off views alone

set platform $::env(PLATFORM_DIR)
set handoff $::env(EQM_CHECK_HANDOFF)
set level $::env(EQM_CHECK_LEVEL)
set mode $::env(EQM_CHECK_MODE)
set corner $::env(EQM_CHECK_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set macros [dict get {
  eqm_slice {fakeregfile_128x64 fakeram_256x64}
  eqm_top {fakeram7_128x64 fakeregfile_64x64 fakeram_256x64}
} $level]

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "eqm_top"} {
  read_lef $handoff/eqm_slice/eqm_slice.lef
}

# Timing views
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2\[12\]*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "eqm_top"} {
  read_liberty $handoff/eqm_slice/eqm_slice_$corner.lib
}

# Netlist, parasitics and constraints
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef
report_parasitic_annotation
read_sdc $handoff/$level/$level.$mode.$corner.sdc

# Worst slack, setup and hold
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "SLACK %s %s %s %.1f %.1f" $level $mode $corner $setup $hold]

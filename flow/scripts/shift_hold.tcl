# Shift mode's hold checks at the ports, added to the flow's functional SDC
#
# In shift mode one scan clock enters on all three clock pins, and every port's
# budget counts from the scan clock's mean arrival over the top's registers
# (constraints/eqm_top.shift.sdc). The functional SDC counts each port from its
# own clock's mean, and leaves the reset pins out of hold. Sign-off times both
# modes, but the flow repairs against one SDC, so on record 019's first routed
# top shift mode missed hold at 38 to 180 endpoints (reset synchronizers and
# first scan flops behind the inputs, and outputs of the early clk_ring and
# clk_dma registers) by up to 117 ps.
#
# A virtual clock whose ideal latency is the arrival at the slow corner of the
# register that sign-off's shift SDC launches the inputs from (found below),
# less EQM_SHIFT_HOLD_EARLY, launches every input once more for hold alone (no
# maximum budget, so no setup check). Until record 026 it stood at the scan
# clock's mean less 70 ps, since sign-off's register on record 019's top lay
# 69.4 ps before the mean; on commit 9103430's top the register lay within
# 15.0 ps of the mean, so the launch came at least 55 ps early at SS, hold
# repair put 354 ps of buffers and delay cells on arm_data[23], and its setup
# missed by 50.8 ps on the flow's own extraction. The reset
# pins' functional launch keeps out of hold by a minimum input delay of 5 ns in
# place of the functional SDC's exclusion, which would also hold back the shift
# launch. The fast corner is held at the end of this file.
#
# Outputs. Sign-off's shift run on record 019's top read output hold misses of
# -4.7, -28.8 and -45.1 ps at SS, TT and FF at the ring outputs, and flat
# timing (scripts/flat_timing.sh), whose mean arrival counts the slices' own
# registers, -103.2 ps at SS: the clk_ring registers behind them see the
# scan clock long before its mean. The outputs in EQM_SHIFT_HOLD_OUTPUTS are
# held, for hold alone, to a second virtual clock at the later of the top's
# mean and the slices' registers' mean (the slice clock pins plus
# EQM_SLICE_FLOP_LATENCY) at the slow corner, scaled to the fast corner by
# clk_core's mean arrivals, plus EQM_SHIFT_OUTPUT_MARGIN. A virtual clock has
# one latency for both corners, so the fast corner binds, and the data delays
# that meet it scale up with the clock at the slow corner. Held to the slow
# corner's time, the fast corner needed 205 HB4xp67 on these outputs beside
# the ring pins, and global routing left 1,046 tracks of overflow there
# (record 021).
#
# Every input but scan_en is launched, since sign-off's constraint check holds
# every port that is timed for setup to its hold check as well.

proc shift_mean_arrival {corner} {
  set total 0.0
  set count 0
  foreach clock {clk_core clk_dma clk_ring} {
    set sinks 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match fake* $ref] && $ref ne "eqm_slice" && ![string match ICG* $ref]} {
        incr sinks
      }
    }
    set mean [mean_clock_arrival $clock $corner]
    puts [format "Shift hold: %s, %d registers, mean arrival %.1f ps" $clock $sinks $mean]
    set total [expr {$total + $sinks * $mean}]
    incr count $sinks
  }
  return [expr {$total / $count}]
}

set shift_mean [shift_mean_arrival $::env(EQM_SHIFT_HOLD_CORNER)]

# Sign-off's shift register: the register nearest the scan clock's mean over
# the registers of all three trees (at_mean_arrival in sign-off's shift SDC),
# found from each register's arrival (sdc.tcl's own measure, per clock, since
# the three trees are the scan clock's). It may lie well off the mean.
# at_mean_arrival takes the register nearest the mean at every corner that the
# session holds, and sign-off holds one corner a run, so each corner has a
# register of its own: the flow takes the slow corner's for the virtual clock
# below and the fast corner's for the fast launch at the end of this file.
# Until record 029 the flow took the one register nearest the mean at both of
# its corners at once; on record 029's first top, built from commit d416a39,
# that was mgmt_east_write (43.3 ps off the mean) while sign-off's FF run took
# u_reset.u_core_in_dma_sync.stage1, and shift hold at FF missed by 0.4 ps at
# arm_data[26].
set register_times [dict create]
foreach clock {clk_core clk_dma clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict set register_times $pin $corners
  }
}
set scan_means [dict create]
foreach corner $::env(CORNERS) {
  set times [lmap corners [dict values $register_times] {dict get $corners $corner}]
  dict set scan_means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc nearest_register {register_times scan_means corner} {
  set best ""
  set best_off 0.0
  dict for {pin corners} $register_times {
    set off [expr {abs([dict get $corners $corner] - [dict get $scan_means $corner])}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  return [list $best $best_off]
}
lassign [nearest_register $register_times $scan_means $::env(EQM_SHIFT_HOLD_CORNER)] best best_off
lassign [nearest_register $register_times $scan_means fast] best_fast best_fast_off
set shift_launch [expr {1e12 * [dict get $register_times $best $::env(EQM_SHIFT_HOLD_CORNER)] - $::env(EQM_SHIFT_HOLD_EARLY)}]
puts [format "Shift hold: scan clock mean arrival %.1f ps at the %s corner, sign-off's register %s at %.1f ps, inputs launched at %.1f ps" \
  $shift_mean $::env(EQM_SHIFT_HOLD_CORNER) [get_full_name $best] \
  [expr {1e12 * [dict get $register_times $best $::env(EQM_SHIFT_HOLD_CORNER)]}] $shift_launch]

set reset_pins [get_ports {rst_core_n rst_dma_n rst_ring_n}]
set_input_delay 5000 -min -clock clk_core [get_ports rst_core_n]
set_input_delay 5000 -min -clock clk_dma [get_ports rst_dma_n]
set_input_delay 5000 -min -clock clk_ring [get_ports rst_ring_n]
unset_path_exceptions -hold -from $reset_pins

create_clock -name shift_ports -period 10000
set_clock_latency $shift_launch [get_clocks shift_ports]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ne "scan_en"} {
    lappend shift_inputs $port
  }
}
set_input_delay 0 -min -clock shift_ports -add_delay $shift_inputs

# Output hold, after the inputs' launch above
set slice_pins {}
foreach slice [get_cells -filter "ref_name == eqm_slice" *] {
  foreach pin [get_pins -of_objects $slice -filter "is_clock == 1"] {
    lappend slice_pins $pin
  }
}
if {[llength $slice_pins] == 0} {
  utl::error FLW 748 "No slice clock pins found for shift mode's output hold"
}
set slice_mean [expr {[mean_arrival $slice_pins] + $::env(EQM_SLICE_FLOP_LATENCY)}]
set fast_scale [expr {[mean_clock_arrival clk_core fast] / [mean_clock_arrival clk_core slow]}]
set capture [expr {$fast_scale * max($shift_mean, $slice_mean) + $::env(EQM_SHIFT_OUTPUT_MARGIN)}]
set shift_outputs [get_ports $::env(EQM_SHIFT_HOLD_OUTPUTS)]
puts [format "Shift hold: the slices' registers' mean arrival %.1f ps at the slow corner, %d outputs held to %.1f ps (fast corner, scale %.3f)" \
  $slice_mean [llength $shift_outputs] $capture $fast_scale]
create_clock -name shift_outputs -period 10000
set_clock_latency $capture [get_clocks shift_outputs]
set_output_delay 0 -min -clock shift_outputs -add_delay $shift_outputs

# Fast corner. Sign-off's shift SDC launches every input from the register
# nearest the scan clock's mean over the registers of all three trees at every
# corner (at_mean_arrival), which lies between the early clk_dma and clk_ring
# registers and the later clk_core ones, so the register found may be well off
# the mean. The same register is found here from each register's arrival at
# each corner (sdc.tcl's own measure, per clock, since the three trees are the
# scan clock's). Every input is then launched, for hold alone, from the mean
# register of its own clock, which the functional SDC already references,
# earlier by the two registers' difference at the fast corner and by
# EQM_SHIFT_FAST_MARGIN. This replaces the functional SDC's minimum delay on
# those inputs, which is later. An input delay has one value for every corner,
# so at the slow corner this launch is later than sign-off's register (by 46.8
# ps on record 023's top), which the virtual clock above holds instead. Record
# 024's top, whose tree held the slow corner alone, missed shift hold at FF by
# 23.5 ps at 10 of the slices' scan inputs; record 025's, with the clk_core
# scan inputs alone launched so, by 14.3 ps at 82 completion inputs into the
# slices.
# Each input is launched from the mean register of the clock that the
# functional SDC times it from, earlier by sign-off's register's difference
# from that register at the fast corner and by EQM_SHIFT_FAST_MARGIN. Where
# sign-off's register is the later one, the functional launch (0 ps from the
# mean register) stays, since it is the earlier. The reset pins get a launch
# at the fast corner too, on each of the three clocks, since each reaches synchronizers in
# more than one domain and the functional SDC bars hold between the clocks. On
# record 026's second top, whose tree launched them from the virtual clock
# above alone, which is late at FF, sign-off read -25.8 ps of shift hold at FF
# from rst_dma_n into u_reset.u_dma_in_core_sync.stage1.
set input_clocks [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name eq "scan_en" || [string match rst_*_n $name]} {
    continue
  }
  if {$name in {eqe_credit msix_ack} || $name eq "scan_in\[34\]"} {
    dict lappend input_clocks clk_dma $port
  } elseif {[string match ring_in_* $name] || $name eq "scan_in\[35\]"} {
    dict lappend input_clocks clk_ring $port
  } else {
    dict lappend input_clocks clk_core $port
  }
}
# The reset pins' launch has no reference pin: sign-off's register's arrival
# at the fast corner less EQM_SHIFT_FAST_MARGIN, one value for every corner,
# so at the slow corner it lies about 90 ps early. Their paths end at the
# synchronizers' first stages and are bounded for setup by the functional
# SDC's 1 ns alone, so the extra delay costs nothing. With a reference pin on
# each of the three clocks, as first written, the routed top's session
# stopped (ORD-2018, in enqueueRefPinInputDelays) once the functional SDC was
# read again over the written one, as the ECO ahead of fill does.
set reset_launch [expr {1e12 * [dict get $register_times $best_fast fast] - $::env(EQM_SHIFT_FAST_MARGIN)}]
set launches {}
set launched 0
set reset_launched 0
foreach clock {clk_core clk_dma clk_ring} {
  if {![dict exists $input_clocks $clock]} {
    dict set input_clocks $clock {}
  }
}
dict for {clock ports} $input_clocks {
  set reference [lindex [at_mean_arrival $clock] end]
  set reference_times [dict get [lindex [::clock_arrival::measure $clock] 1] $reference]
  set offsets {}
  set fast_offset 0.0
  dict for {corner time} [dict get $register_times $best_fast] {
    set offset [expr {$time - [dict get $reference_times $corner]}]
    lappend offsets [format "%s %.1f ps" $corner [expr {1e12 * $offset}]]
    if {$corner eq "fast"} {
      set fast_offset $offset
    }
  }
  set shift_offset [expr {min(0.0, [sta::time_sta_ui $fast_offset] - $::env(EQM_SHIFT_FAST_MARGIN))}]
  if {[llength $ports] > 0} {
    set_input_delay $shift_offset -min -clock $clock -reference_pin $reference $ports
  }
  set_input_delay $reset_launch -min -clock $clock -add_delay $reset_pins
  incr launched [llength $ports]
  incr reset_launched [llength $reset_pins]
  lappend launches [format "%s: %d inputs from %s (offsets %s) at %.1f ps" $clock [llength $ports] \
    [get_full_name $reference] [join $offsets {, }] $shift_offset]
}
# Every input but the clocks, scan_en and the three resets
set expected [expr {[llength [all_inputs -no_clocks]] - 4}]
if {$launched != $expected} {
  utl::error FLW 760 "Shift launch: $launched inputs launched, $expected expected"
}
if {$reset_launched != 9} {
  utl::error FLW 786 "Shift launch: $reset_launched reset launches, 9 expected (three pins on three clocks)"
}
set ::shift_fast_launch_note [format "Shift launch: scan clock mean %s; sign-off's register at the fast corner %s (%.1f ps off the mean); margin %s ps; %s; reset pins at %.1f ps on all three clocks" \
  [join [lmap {corner time} $scan_means {format "%s %.1f ps" $corner [expr {1e12 * $time}]}] {, }] \
  [get_full_name $best_fast] [expr {1e12 * $best_fast_off}] $::env(EQM_SHIFT_FAST_MARGIN) [join $launches {; }] $reset_launch]
puts $::shift_fast_launch_note

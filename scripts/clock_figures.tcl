# Clock tree figures of the flat design, sourced by flat_timing.tcl in a functional session

set gate_name u_clock.u_gate.u_icg
if {[info exists env(EQM_REGIONAL_GATE)]} {
  set gate_name $env(EQM_REGIONAL_GATE)
}

# Latest arrival of the clock's rising edge at a pin, in ps
# The path tags read "index scene edge-and-side clock edge (clock prop) ...".
proc late_latency {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated rising edge of $clock at [get_full_name $pin]"
  }
  return $latest
}

# Register clock pins and macro clock pins of a clock, with their latencies
proc sink_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set latencies [get_full_name $pin] [late_latency $pin $clock]
  }
  # SRAM clock pins
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {![get_property $pin is_clock]} {
        continue
      }
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        dict set latencies [get_full_name $pin] [late_latency $pin $clock]
      }
    }
  }
  if {![dict size $latencies]} {
    error "$clock reaches no register or macro"
  }
  return $latencies
}

# Earliest and latest of a set: {min min_pin max max_pin}
proc extremes {latencies} {
  set sorted [lsort -real -stride 2 -index 1 $latencies]
  return [list [lindex $sorted 1] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted end-1]]
}

proc figure {name value low high detail} {
  set verdict [expr {$value >= $low && $value <= $high ? "met" : "missed"}]
  set target [expr {$low > 0 ? "$low to $high" : "at most $high"}]
  record clock $::corner $name [format %.1f $value] $target $verdict $detail
}

# Root to each regional gate
set gates {}
foreach slice $slices {
  set pin [get_pins -quiet $slice/$gate_name/CLK]
  if {![llength $pin]} {
    error "no regional gate $slice/$gate_name"
  }
  set latency [late_latency $pin clk_core]
  dict set gates $slice $latency
  figure "root to $slice gate" $latency 220 280 [get_full_name $pin]
}
lassign [extremes $gates] earliest first latest last
figure "gate spread" [expr {$latest - $earliest}] 0 20 "$first to $last"

# clk_core insertion and skew
set core [sink_latencies clk_core]
lassign [extremes $core] earliest first latest last
figure "clk_core insertion" $latest 0 595 "$last, [dict size $core] sinks"
figure "clk_core skew, block" [expr {$latest - $earliest}] 0 100 "$first to $last"
foreach part [concat $slices top] {
  set inside [dict filter $core script {pin latency} { expr {[region $pin] eq $part} }]
  if {![dict size $inside]} {
    error "no clk_core sink in $part"
  }
  lassign [extremes $inside] earliest first latest last
  figure "clk_core skew, $part" [expr {$latest - $earliest}] 0 80 "$first to $last, [dict size $inside] sinks"
}

# clk_dma insertion and skew
set dma [sink_latencies clk_dma]
lassign [extremes $dma] earliest first latest last
figure "clk_dma insertion" $latest 0 350 "$last, [dict size $dma] sinks"
figure "clk_dma skew" [expr {$latest - $earliest}] 0 80 "$first to $last"

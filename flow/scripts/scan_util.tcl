# Tracing helpers for the scan scripts

# Input port that drives a net, through buffers, inverters and the clock pin of
# clock gates; empty when the net comes from logic
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain plan from EQM_SCAN_PLAN, a clock port followed by the scan port bits of its
# chains, for example "clk_core 32 33 clk_dma 34 clk_ring 35"; a dict of bits by port
proc scan_plan {} {
  set plan [dict create]
  set domain ""
  foreach token $::env(EQM_SCAN_PLAN) {
    if {[string is integer $token]} {
      dict lappend plan $domain $token
    } else {
      set domain $token
    }
  }
  return $plan
}

# Remove a tie cell and buffers left driving nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Flops of a chain in shift order, traced back from its scan_out port through
# buffers. Returns the flops and the input pin that takes the last flop's output
# towards the port: the first buffer on the way that drives nothing else.
proc trace_chain {block bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set flops {}
  set tail ""
  set dedicated 1
  set limit [llength [$block getInsts]]
  while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$bit\]"] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 724 "Chain scan_out\[$bit\] has no driver after [llength $flops] flops"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set input [$inst findITerm A]
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {[llength $flops] == 0 && $dedicated && $loads == 1} {
        set tail $input
      } else {
        set dedicated 0
      }
      set net [$input getNet]
    } elseif {[string match SDF* $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      utl::error FLW 724 "Chain scan_out\[$bit\] reaches [$inst getName] ($master_name)"
    }
    if {$net eq "NULL" || [llength $flops] > $limit} {
      utl::error FLW 724 "Chain scan_out\[$bit\] breaks after [llength $flops] flops"
    }
  }
  if {$tail eq ""} {
    utl::error FLW 724 "Chain scan_out\[$bit\] has no port buffer"
  }
  return [list [lreverse $flops] $tail]
}

# Netlist, testbench port map and hard-block stubs from a placed or routed database

read_db $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
set block [ord::get_db_block]

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v

# Group signal terminals (block or master) into buses: name -> {direction width}
proc port_buses {terms} {
  set buses [dict create]
  foreach term $terms {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set direction [$term getIoType]
    set width 1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
    }
    if {[dict exists $buses $name]} {
      set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list $direction $width]
  }
  return $buses
}

# Port map in shift mode
set connections {}
dict for {name info} [port_buses [$block getBTerms]] {
  lassign $info direction width
  if {$direction eq "OUTPUT"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {$name eq "scan_in"} {
    set value scan_in
  } elseif {$name eq "scan_en" || [string match rst* $name]} {
    set value "{$width{1'b1}}"
  } elseif {[string match clk* $name]} {
    set value "{$width{scan_clk}}"
  } else {
    set value "{$width{1'b0}}"
  }
  if {$name eq "scan_in"} {
    set scan_width $width
  }
  lappend connections "    .$name\($value\)"
}
set file [open $out_dir/dut.svh w]
puts $file "localparam int SCAN_WIDTH = $scan_width;"
puts $file "reg \[SCAN_WIDTH-1:0\] scan_in = '0;"
puts $file "wire \[SCAN_WIDTH-1:0\] scan_out;"
puts $file "[$block getName] dut (\n[join $connections ",\n"]\n);"
close $file

# Hard blocks other than the SRAMs become empty modules, so their chains stay out of this run
set file [open $out_dir/stubs.v w]
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || [string match fake* $name] || $name in $stubbed} {
    continue
  }
  lappend stubbed $name
  set ports {}
  dict for {port info} [port_buses [$master getMTerms]] {
    lassign $info direction width
    if {$direction in {INPUT OUTPUT INOUT}} {
      set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend ports "  [string tolower $direction] wire $range$port"
    }
  }
  puts $file "module $name (\n[join $ports ",\n"]\n);\nendmodule\n"
}
close $file
puts "Stubbed hard blocks: [expr {[llength $stubbed] ? $stubbed : {none}}]"

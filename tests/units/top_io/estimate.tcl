# Unplaced setup estimate of one synthesized unit, no buffering or wires
set platform $env(FLOW_HOME)/platforms/asap7
set out $env(OUT)
set unit $env(UNIT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [glob $out/lib/*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $out/$unit.v
link_design $unit

foreach clock {clk_core clk_dma clk_ring} period {1000 1250 10000} {
  if {[llength [get_ports -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_clock_groups -asynchronous -group clk_core -group clk_dma -group clk_ring
set_clock_uncertainty 35 [all_clocks]

# Drivers are resized for their loads, but no buffer is placed.
repair_design

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -digits 1

#!/bin/sh
# Worst clk_core paths of eqm_top before placement: the netlist of cells.sh,
# slices removed, fanout repaired, SS Liberty, ideal clocks and no wires
set -e
cd "$(dirname "$0")/../../.."
out=build/units/top_core/timing
cells=build/units/top_core/cells
mkdir -p "$out"
[ -f "$cells/top.ys" ] || tests/units/top_core/cells.sh

# Register names survive mapping when the flops are named after their outputs.
sed -e "s|^dfflibmap|rename -wire t:\$_*DFF*\ndfflibmap|" \
    -e "s|^tee -o .*|chformal -remove\ndelete t:eqm_slice\nwrite_verilog -noattr $out/top.v|" \
    "$cells/top.ys" > "$out/top.ys"
yosys -q -l "$out/yosys.log" "$out/top.ys" > /dev/null

lef=$FLOW_HOME/platforms/asap7/lef
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
cat > "$out/top.tcl" <<SCRIPT
foreach group {AO INVBUF OA SIMPLE SEQ} { read_liberty $cells/\$group.lib }
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram_256x64.lib
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/fakeram7_128x64.lef
read_lef $lef/fakeregfile_64x64.lef
read_lef $lef/fakeram_256x64.lef
read_verilog $out/top.v
link_design eqm_top
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_dma -period 1250 [get_ports clk_dma]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_groups -asynchronous -group clk_core -group clk_dma -group clk_ring
set_clock_uncertainty 30 [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]
set_max_fanout 16 [current_design]
repair_design -buffer_gain 4.0
report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 -format end -digits 0
report_checks -path_delay max -path_group clk_core -digits 0
SCRIPT
openroad -no_splash -threads 3 -exit "$out/top.tcl" > "$out/openroad.log" 2>&1
grep -E '(VIOLATED|MET)\)?$' "$out/openroad.log" | head -n 12

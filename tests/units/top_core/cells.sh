#!/bin/sh
# Cell counts of the top's units and of eqm_top with the slices as black boxes,
# mapped onto ASAP7 RVT at SS as the flow maps them (Kogge-Stone carries, speed script, cell exclusions)
set -e
cd "$(dirname "$0")/../../.."
out=build/units/top_core/cells
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# abc reads plain Liberty only.
for group in AO INVBUF OA SIMPLE; do
  zcat "$lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$out/$group.lib"
done
cp "$lib"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/SEQ.lib"

libs="-liberty $out/AO.lib -liberty $out/INVBUF.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
sources=$(ls rtl/*.sv | grep -v -e eqm_pkg.sv -e eqm_clock_gate.sv)

count() {
  name=$1
  top=$2
  cat > "$out/$name.ys" <<SCRIPT
read_liberty -lib $lib/fakeram7_128x64.lib
read_liberty -lib $lib/fakeram_256x64.lib
read_liberty -lib $lib/fakeregfile_64x64.lib
read_liberty -lib $lib/fakeregfile_128x64.lib
read_liberty -lib $out/SEQ.lib
read_slang --top $top --blackboxed-module eqm_slice rtl/eqm_pkg.sv $(echo $sources) flow/cells/eqm_clock_gate.v
synth -flatten -top $top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $out/SEQ.lib -dont_use DFFHQx4_*
abc -script $FLOW_HOME/scripts/abc_speed.script -D 1000 $libs $dont_use
opt_clean
tee -o $out/$name.stat stat
SCRIPT
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$out/$name.stat")
  flops=$(grep -E 'DFF' "$out/$name.stat" | awk '{sum += $1} END {print sum + 0}')
  echo "$name $cells cells, $flops flops"
}

count top eqm_top &
count reset eqm_reset &
count tick eqm_tick &
count arm_dist eqm_arm_dist &
wait
count collect eqm_collect &
count arb eqm_arb &
count eq_producer eqm_eq_producer &
wait
wait

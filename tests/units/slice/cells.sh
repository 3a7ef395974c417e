#!/bin/sh
# Cell counts of the slice units and of eqm_slice, mapped onto ASAP7 RVT at SS
set -e
cd "$(dirname "$0")/../../.."
out=build/units/slice/cells
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# abc reads plain Liberty only.
for group in AO INVBUF OA SIMPLE; do
  zcat "$lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$out/$group.lib"
done
cp "$lib"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/SEQ.lib"

sources="rtl/eqm_pkg.sv rtl/eqm_cq_step.sv rtl/eqm_cq_pipe.sv rtl/eqm_rf128x64_ram.sv
  rtl/eqm_sp256x64_ram.sv rtl/eqm_intake.sv rtl/eqm_evq.sv rtl/eqm_timer_wheel.sv
  rtl/eqm_slice_ring.sv rtl/eqm_slice_clock.sv rtl/eqm_slice.sv flow/cells/eqm_clock_gate.v"

count() {
  name=$1
  top=$2
  shift 2
  cat > "$out/$name.ys" <<SCRIPT
read_liberty -lib $lib/fakeram_256x64.lib
read_liberty -lib $lib/fakeregfile_128x64.lib
read_liberty -lib $out/SEQ.lib
read_slang --top $top $* $(echo $sources)
synth -flatten -top $top
dfflibmap -liberty $out/SEQ.lib
abc -liberty $out/AO.lib -liberty $out/INVBUF.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib
opt_clean
tee -o $out/$name.stat stat
SCRIPT
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$out/$name.stat")
  flops=$(grep -E 'DFF|ICG' "$out/$name.stat" | awk '{sum += $1} END {print sum + 0}')
  echo "$name $cells cells, $flops flops and gates"
}

count intake eqm_intake &
count wheel eqm_timer_wheel &
count ring eqm_slice_ring &
count clock eqm_slice_clock &
wait
count evq8 eqm_evq -GEVQ_DEPTH=8 &
count evq16 eqm_evq -GEVQ_DEPTH=16 &
count evq32 eqm_evq -GEVQ_DEPTH=32 &
count pipe16 eqm_cq_pipe -GEVQ_DEPTH=16 &
wait
count slice8 eqm_slice -GEVQ_DEPTH=8 &
count slice16 eqm_slice -GEVQ_DEPTH=16 &
count slice32 eqm_slice -GEVQ_DEPTH=32 &
wait

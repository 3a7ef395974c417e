#!/usr/bin/env bash
# Synthesizes each unit alone onto ASAP7 RVT cells at the SS corner and
# prints its cell count. The macros stay black boxes.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/units/top_io/synth
cd "$root"
mkdir -p "$out/lib"

libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO OA SIMPLE INVBUF; do
  src=$(ls "$libdir"/asap7sc7p5t_${name}_RVT_SS_nldm_*.lib.gz)
  gunzip -c "$src" > "$out/lib/$name.lib"
done
cp "$libdir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/lib/SEQ.lib"
liberty="-liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib"

common="rtl/eqm_pkg.sv rtl/eqm_sync.sv rtl/eqm_rf64x64_ram.sv rtl/eqm_sp256x64_ram.sv"
printf "%-16s %8s %8s %10s\n" unit cells flops slack_ps
for unit in eqm_eqe_fifo eqm_eqe_out eqm_msix eqm_ring_node; do
  period=1000
  [ "$unit" = eqm_eqe_out ] && period=1250
  yosys -q -l "$out/$unit.log" -p "
    read_verilog -lib macros/models/fakeregfile_64x64.v macros/models/fakeram_256x64.v
    read_slang $common rtl/$unit.sv --top $unit
    chformal -remove
    synth -flatten -top $unit
    splitnets
    rename -wire t:*DFF*
    dfflibmap -liberty $out/lib/SEQ.lib
    abc -D $period $liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean -purge
    tee -q -o $out/$unit.stat stat
    write_verilog -noattr $out/$unit.v
  "
  cells=$(awk '/ cells$/ {print $1; exit}' "$out/$unit.stat")
  flops=$(grep -E "DFF|SDF" "$out/$unit.stat" | awk '{sum += $1} END {print sum + 0}')
  OUT=$out UNIT=$unit openroad -no_splash -exit -threads 3 tests/units/top_io/estimate.tcl > "$out/$unit.timing" 2>&1
  slack=$(awk '/slack \((MET|VIOLATED)\)/ {print $1}' "$out/$unit.timing" | sort -g | head -1)
  if [ -z "$slack" ]; then
    echo "$unit: no slack in $out/$unit.timing" >&2
    exit 1
  fi
  printf "%-16s %8s %8s %10s\n" "$unit" "$cells" "$flops" "$slack"
done

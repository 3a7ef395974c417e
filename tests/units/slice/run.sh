#!/bin/sh
# Lint the slice and run its unit benches
set -e
cd "$(dirname "$0")/../../.."
out=build/units/slice
mkdir -p "$out"

slice_files="rtl/eqm_pkg.sv rtl/eqm_cq_step.sv rtl/eqm_cq_pipe.sv rtl/eqm_clock_gate.sv
  rtl/eqm_rf128x64_ram.sv rtl/eqm_sp256x64_ram.sv rtl/eqm_intake.sv rtl/eqm_evq.sv
  rtl/eqm_timer_wheel.sv rtl/eqm_slice_ring.sv rtl/eqm_slice_clock.sv rtl/eqm_slice.sv
  macros/models/fakeram_256x64.v macros/models/fakeregfile_128x64.v"
wheel_files="rtl/eqm_sp256x64_ram.sv macros/models/fakeram_256x64.v rtl/eqm_timer_wheel.sv"

# The package's top-level constants are unused inside the slice.
for depth in 8 16 32; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GEVQ_DEPTH=$depth --top-module eqm_slice $slice_files
done

status=0
for bench in timer_wheel_tb:"$wheel_files" slice_smoke_tb:"$slice_files"; do
  top=${bench%%:*}
  files=${bench#*:}
  verilator --binary --timing --assert -Wno-fatal -j 4 -Itb --top-module "$top" \
    -Mdir "$out/$top" $files "tests/units/slice/$top.sv" > "$out/$top.build.log" 2>&1
  "$out/$top/V$top" > "$out/$top.log" 2>&1 || true
  if [ "$(grep -c '^BENCH PASS$' "$out/$top.log")" -eq 1 ] && ! grep -q 'BENCH FAIL\|Assertion failed' "$out/$top.log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL (see $out/$top.log)"
    status=1
  fi
done
exit $status

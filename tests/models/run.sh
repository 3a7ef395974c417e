#!/usr/bin/env bash
# Macro model, wrapper, clock gate and synchronizer benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/models
cd "$root"
mkdir -p "$out"

models="macros/models/fakeregfile_128x64.v macros/models/fakeregfile_64x64.v
        macros/models/fakeram_256x64.v macros/models/fakeram7_128x64.v"
wrappers="rtl/eqm_rf128x64_ram.sv rtl/eqm_rf64x64_ram.sv rtl/eqm_sp256x64_ram.sv rtl/eqm_sp128x64_ram.sv"
failures=0

# Builds bench TOP as NAME from the given options and sources and runs it,
# leaving build.log and run.log in build/models/NAME. Verilator gets two build
# jobs and one simulation thread, and each run two minutes at most.
build_and_run() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Itests/models -Mdir "$dir" --top-module "$top" "$@" \
       > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log" >&2
    return 1
  fi
  timeout 120 "$dir/V$top" > "$dir/run.log" 2>&1 || true
}

expect_pass() {
  local name=$1
  if build_and_run "$@" && grep -q "^MODEL PASS" "$out/$name/run.log" \
     && ! grep -q -E "MODEL FAIL|MISMATCH|%Error" "$out/$name/run.log"; then
    echo "$name: $(grep '^MODEL PASS' "$out/$name/run.log")"
  else
    echo "$name: FAIL, see $out/$name/run.log" >&2
    failures=$((failures + 1))
  fi
}

# Model and wrapper benches
for depth in 128 64; do
  expect_pass regfile_$depth tb_regfile -GDEPTH=$depth tests/models/tb_regfile.sv $models
  expect_pass rf${depth}x64_ram tb_regfile -GDEPTH=$depth -GWRAPPER=1 tests/models/tb_regfile.sv $wrappers $models
done
for depth in 256 128; do
  expect_pass sram_$depth tb_sram -GDEPTH=$depth tests/models/tb_sram.sv $models
  expect_pass sp${depth}x64_ram tb_sram -GDEPTH=$depth -GWRAPPER=1 tests/models/tb_sram.sv $wrappers $models
done

# Clock gate and synchronizer
expect_pass clock_gate tb_clock_gate tests/models/tb_clock_gate.sv rtl/eqm_clock_gate.sv
expect_pass sync tb_sync tests/models/tb_sync.sv rtl/eqm_sync.sv

# The reset simulation runs on Icarus, so the gate is also checked there.
mkdir -p "$out/clock_gate_icarus"
if iverilog -g2012 -I tests/models -o "$out/clock_gate_icarus/tb.vvp" tests/models/tb_clock_gate.sv rtl/eqm_clock_gate.sv \
     > "$out/clock_gate_icarus/build.log" 2>&1 \
   && timeout 120 vvp -n "$out/clock_gate_icarus/tb.vvp" > "$out/clock_gate_icarus/run.log" 2>&1 \
   && grep -q "^MODEL PASS" "$out/clock_gate_icarus/run.log" \
   && ! grep -q -E "MODEL FAIL|MISMATCH" "$out/clock_gate_icarus/run.log"; then
  echo "clock_gate_icarus: $(grep '^MODEL PASS' "$out/clock_gate_icarus/run.log")"
else
  echo "clock_gate_icarus: FAIL, see $out/clock_gate_icarus/" >&2
  failures=$((failures + 1))
fi

# The kit's fakeram_256x64 model ORs each write into the old word. The SRAM
# bench must reject it at the first read of zeros written over ones.
kit_model=${FLOW_HOME:?FLOW_HOME must name the installed flow}/platforms/asap7/verilog/fakeram_256x64.v
if [ -f "$kit_model" ] \
   && build_and_run kit_fakeram_256x64 tb_sram -GDEPTH=256 tests/models/tb_sram.sv "$kit_model" \
        macros/models/fakeram7_128x64.v \
   && grep -m1 "^MISMATCH" "$out/kit_fakeram_256x64/run.log" | grep -q "zeros over ones" \
   && ! grep -q "^MODEL PASS" "$out/kit_fakeram_256x64/run.log"; then
  echo "kit_fakeram_256x64: rejected as expected: $(grep -m1 '^MISMATCH' "$out/kit_fakeram_256x64/run.log")"
else
  echo "kit_fakeram_256x64: the bench did not reject the kit model, see $out/kit_fakeram_256x64/" >&2
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "models: $failures failed" >&2
  exit 1
fi
echo "models: all passed"

#!/usr/bin/env bash
# Unit benches of the EQE FIFO, EQE output, MSI-X unit and ring node
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/units/top_io
cd "$root"
mkdir -p "$out"

rtl="rtl/eqm_pkg.sv rtl/eqm_sync.sv rtl/eqm_rf64x64_ram.sv rtl/eqm_sp256x64_ram.sv
     macros/models/fakeregfile_64x64.v macros/models/fakeram_256x64.v"
units="rtl/eqm_eqe_fifo.sv rtl/eqm_eqe_out.sv rtl/eqm_msix.sv rtl/eqm_ring_node.sv"
bench="tests/units/top_io"
failures=0

# Builds bench TOP in build folder NAME from the given sources and runs it.
# A run passes on its "UNIT PASS" line, with no assertion or error message.
run_bench() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       -Mdir "$dir" --top-module "$top" "$@" > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    return 1
  fi
  timeout 300 "$dir/V$top" +verilator+seed+7 > "$dir/run.log" 2>&1 || true
  grep -q "^UNIT PASS" "$dir/run.log" && ! grep -q -E "UNIT FAIL|%Error|Assertion failed" "$dir/run.log"
}

expect_pass() {
  local name=$1
  if run_bench "$@"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $out/$name/run.log"
    failures=$((failures + 1))
  fi
}

# Lint, and elaboration on Icarus for the four-state reset run
for unit in $units; do
  name=$(basename "$unit" .sv)
  if ! verilator --lint-only -Wall --top-module "$name" $bench/lint.vlt $rtl "$unit" > "$out/$name.lint" 2>&1; then
    echo "$name: lint warnings, see $out/$name.lint"
    failures=$((failures + 1))
  fi
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$name" $rtl "$unit" > "$out/$name.icarus" 2>&1; then
    echo "$name: Icarus does not elaborate it, see $out/$name.icarus"
    failures=$((failures + 1))
  fi
done

# Benches
expect_pass eqe_path tb_eqe_path $rtl $units $bench/bench_reset.sv $bench/tb_eqe_path.sv
expect_pass msix tb_msix $rtl $units $bench/bench_reset.sv $bench/tb_msix.sv
expect_pass ring tb_ring $rtl $units $bench/bench_reset.sv $bench/tb_ring.sv

# Mutation: the vector turns pending at beat 0, so an interrupt can pass its
# EQE while credits run out between the beats.
mutant=$out/mutant
mkdir -p "$mutant"
sed 's/eqe_sent <= send_second;/eqe_sent <= send_first;/' rtl/eqm_eqe_out.sv > "$mutant/eqm_eqe_out.sv"
if cmp -s rtl/eqm_eqe_out.sv "$mutant/eqm_eqe_out.sv"; then
  echo "mutant: the patch no longer applies"
  failures=$((failures + 1))
elif run_bench mutant_beat0 tb_eqe_path $rtl rtl/eqm_eqe_fifo.sv "$mutant/eqm_eqe_out.sv" rtl/eqm_msix.sv \
       $bench/bench_reset.sv $bench/tb_eqe_path.sv; then
  echo "mutant_beat0: not detected"
  failures=$((failures + 1))
else
  echo "mutant_beat0: detected ($(grep -m1 -E 'FAIL|Assertion' "$out/mutant_beat0/run.log"))"
fi

echo "failures: $failures"
[ "$failures" -eq 0 ]

#!/usr/bin/env bash
# Unit benches of the EQE FIFO, EQE output, MSI-X unit and ring node
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/units/top_io
cd "$root"
mkdir -p "$out"

rtl="rtl/eqm_pkg.sv rtl/eqm_sync.sv rtl/eqm_clock_gate.sv rtl/eqm_rf64x64_ram.sv rtl/eqm_sp256x64_ram.sv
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

# Mutations, each of which its bench must catch. A copy of the unit with the
# sed expression applied replaces the unit.
expect_caught() {
  local name=$1 unit=$2 expression=$3 top=$4
  local copy=$out/mutant/$name
  mkdir -p "$copy"
  sed "$expression" "rtl/$unit.sv" > "$copy/$unit.sv"
  if cmp -s "rtl/$unit.sv" "$copy/$unit.sv"; then
    echo "$name: the patch no longer applies"
    failures=$((failures + 1))
  elif run_bench "$name" "$top" $rtl ${units/rtl\/$unit.sv/$copy/$unit.sv} $bench/bench_reset.sv $bench/$top.sv; then
    echo "$name: not detected"
    failures=$((failures + 1))
  else
    echo "$name: detected ($(grep -m1 -E 'FAIL|Assertion' "$out/$name/run.log"))"
  fi
}

# The vector turns pending at beat 0, so an interrupt can pass its EQE while
# credits run out between the beats.
expect_caught mutant_beat0 eqm_eqe_out 's/eqe_sent <= send_second;/eqe_sent <= send_first;/' tb_eqe_path

# The service ends at the ack itself while pending and running change one edge
# later, so a vector can be raised again from its stale pending bit.
expect_caught mutant_stale_ack eqm_msix 's/if (acknowledged)$/if (msix_ack)/' tb_msix

# An EQE at the ack's edge is forgotten, and its vector is left pending with no
# interrupt.
expect_caught mutant_resent eqm_msix 's/acknowledged \& ~resent/acknowledged/' tb_msix

echo "failures: $failures"
[ "$failures" -eq 0 ]

#!/bin/bash
# Unit benches of the top's core-side units.
# Usage: tests/units/top_core/run.sh [bench ...]
# A bench name of the form mutant_NAME builds that bench against a copy of the
# RTL with the matching mutation of mutate() applied, and passes only if the
# bench fails.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/top_core
build=$root/build/units/top_core
threads=3
mkdir -p "$build"

rtl=(
  "$root/rtl/eqm_pkg.sv"
  "$root/rtl/eqm_sync.sv"
  "$root/rtl/eqm_sp128x64_ram.sv"
  "$root/macros/models/fakeram7_128x64.v"
  "$root/rtl/eqm_clock_gate.sv"
  "$root/rtl/eqm_queue.sv"
  "$root/rtl/eqm_reset.sv"
  "$root/rtl/eqm_tick.sv"
  "$root/rtl/eqm_arm_dist.sv"
  "$root/rtl/eqm_collect.sv"
  "$root/rtl/eqm_arb.sv"
  "$root/rtl/eqm_eq_producer.sv"
)

# Mutations: file, then the sed expression
mutate() {
  case $1 in
    no_forward) echo "eqm_eq_producer.sv" "s/forward <= reading \&\& row0_pending/forward <= 1'b0 \&\& row0_pending/" ;;
    *) return 1 ;;
  esac
}

run_bench() {
  local bench=$1
  local sources=("${rtl[@]}")
  local expect_fail=0
  local work=$build/$bench

  if [[ $bench == mutant_* ]]; then
    local name=${bench#mutant_}
    local spec
    spec=($(mutate "$name")) || { echo "no mutation $name"; return 1; }
    local file=${spec[0]}
    local expression=${spec[*]:1}
    mkdir -p "$work/rtl"
    sed "$expression" "$root/rtl/$file" > "$work/rtl/$file"
    if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
      echo "mutation $name changed nothing"
      return 1
    fi
    sources=("${sources[@]/$root\/rtl\/$file/$work/rtl/$file}")
    bench=tb_events
    expect_fail=1
  fi

  rm -rf "$work/obj"
  mkdir -p "$work"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -I"$here" --top-module "$bench" -Mdir "$work/obj" -o sim \
      "${sources[@]}" "$here/$bench.sv" > "$work.build.log" 2>&1; then
    echo "$1: build failed, see $work.build.log"
    return 1
  fi
  (cd "$root" && "$work/obj/sim") > "$work.log" 2>&1
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work.log" | tail -n 1)
  verdict=${verdict:-"no verdict"}
  grep -E "^(FIGURE|ERROR)" "$work.log" | head -n 3
  if [[ $expect_fail == 1 ]]; then
    if [[ $verdict == "BENCH PASS" ]]; then
      echo "$1: mutant survived"
      return 1
    fi
    echo "$1: caught ($verdict)"
    return 0
  fi
  echo "$1: $verdict"
  [[ $verdict == "BENCH PASS" ]]
}

benches=("$@")
if [[ ${#benches[@]} == 0 ]]; then
  benches=(tb_reset tb_arm tb_events mutant_no_forward)
fi

status=0
for bench in "${benches[@]}"; do
  run_bench "$bench" || status=1
done
exit $status

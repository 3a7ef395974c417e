#!/bin/bash
# Runs every run of the top-level testbench with the slice checkers bound in
# Usage: tb/run_watched.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/tb_watched}
mkdir -p "$build"
cd "$root"

# Sources and runs as the top's design file lists them, plus the binds
files=$(python3 -c "import json; d = json.load(open('designs/eqm_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
runs=$(python3 -c "import json; d = json.load(open('designs/eqm_top.json')); print('\n'.join(a.split('=')[1] for a in d['bench']['plusargs']))")

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module eqm_tb -Itb \
    -Mdir "$build/obj" -o sim $files tb/eqm_watch_bind.sv > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

status=0
for run in $runs; do
  "$build/obj/sim" "+test=$run" +period_ns=1.0 > "$build/$run.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$run.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "not checked" "$build/$run.log"; then
    echo "$run: FAIL, see $build/$run.log"
    status=1
  else
    echo "$run: pass, $(grep -c 'idle closings' "$build/$run.log") gates, $(grep 'bank reads checked' "$build/$run.log")"
  fi
done
exit $status

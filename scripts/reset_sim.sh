#!/usr/bin/env bash
# Four-state reset simulation of eqm_top on Icarus
#
# Usage: scripts/reset_sim.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/, macros/models/ and designs/eqm_top.json, by default
# this checkout. Another root is used to run the bench on a changed copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
name=$(basename "$source_root")
if [ "$source_root" = "$root" ]; then
  name=rtl
fi
cd "$root"
out=build/reset4/sim/$name
time_limit=${RESET4_TIMEOUT:-300}

fail() {
  echo "RESET4 FAIL $*" >&2
  exit 1
}

# Tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Sources from the design description
design=$source_root/designs/eqm_top.json
[ -f "$design" ] || fail "no $design"
mapfile -t files < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(path)
' "$design")
[ "${#files[@]}" -gt 0 ] || fail "no files listed in $design"

sources=()
for file in "${files[@]}"; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources+=("$source_root/$file")
done

version=$(iverilog -V 2>&1 | head -1 || true)

mkdir -p "$out"
rm -f "$out/reset4.vvp" "$out/compile.log" "$out/run.log"

# Compile
# Icarus has no concurrent assertions, so -gsupported-assertions drops those
# of the RTL. The Verilator benches run them.
if ! iverilog -g2012 -gsupported-assertions -s reset4_tb -o "$out/reset4.vvp" \
    "${sources[@]}" tests/reset/reset4_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20 >&2
  fail "Icarus did not compile the design, see $out/compile.log"
fi

# Run
start=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$out/reset4.vvp" > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep "^RESET4" "$out/run.log" || true

if [ "$status" -eq 124 ]; then
  fail "time-out after $time_limit s, see $out/run.log"
fi
if [ "$status" -ne 0 ]; then
  fail "vvp exited with $status, see $out/run.log"
fi
if grep -q "^RESET4 FAIL\|^RESET4 X" "$out/run.log"; then
  fail "see $out/run.log"
fi
last=$(grep "^RESET4" "$out/run.log" | tail -1)
case "$last" in
  "RESET4 PASS"*) ;;
  *) fail "no verdict line in $out/run.log" ;;
esac

echo "reset_sim: PASS, no X or Z on any checked control signal ($name, $version, $seconds s)"

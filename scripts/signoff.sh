#!/bin/bash
# Sign-off of both levels, then the project's own checks; every step runs, and the
# script fails if any step failed or signoff did not pass
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-summary
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  echo
  echo "== $name ($(date +%H:%M:%S))"
  local status=0
  "$@" 2>&1 | tee "$out/$name.log" || status=$?
  local verdict
  verdict=$(grep -aoE 'SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/$name.log" | tail -1 || true)
  if [[ $status -ne 0 ]]; then
    failed=1
    printf '%-16s failed (exit %d) %s\n' "$name" "$status" "$verdict" >> "$summary"
  elif [[ -n $verdict && $verdict != "SIGNOFF PASS" ]]; then
    failed=1
    printf '%-16s %s\n' "$name" "$verdict" >> "$summary"
  else
    printf '%-16s passed %s\n' "$name" "$verdict" >> "$summary"
  fi
}

# Sign-off command, slice first since the top's levels check reads its run
step slice signoff run signoff/eqm_slice.toml
step top signoff run signoff/eqm_top.toml

# Own checks
step scan_slice bash scripts/scan_shift.sh slice
step scan_top bash scripts/scan_shift.sh top
step reset_sim bash scripts/reset_sim.sh
step flat_timing bash scripts/flat_timing.sh
step idle_power bash scripts/idle_power.sh
step utilization openroad -no_init -no_splash -exit scripts/utilization.tcl

echo
cat "$summary"
exit $failed

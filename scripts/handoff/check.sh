#!/usr/bin/env bash
# Worst slack of both levels from the hand-off views alone
#
# Usage: scripts/handoff/check.sh FOLDER THREADS
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${1:?usage: $0 FOLDER THREADS}
threads=${2:?usage: $0 FOLDER THREADS}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
time_limit=${EQM_CHECK_TIMEOUT:-1800}
logs=$(dirname "$handoff")/handoff_logs/check

fail() {
  echo "HANDOFF CHECK FAIL: $*" >&2
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[[ -d $platform/lib/NLDM && -d $platform/lef ]] || fail "no ASAP7 platform under $platform"
[[ -d $handoff ]] || fail "no hand-off folder $handoff"
handoff=$(cd "$handoff" && pwd)

# Every view of both levels
corners=(slow typical fast)
files=(eqm_slice/eqm_slice.gds eqm_slice/eqm_slice.lef eqm_slice/eqm_slice.v
  eqm_top/eqm_top.gds eqm_top/eqm_top.lef eqm_top/eqm_top.v)
for corner in "${corners[@]}"; do
  files+=("eqm_slice/eqm_slice_$corner.lib")
  for level in eqm_slice eqm_top; do
    files+=("$level/${level}_$corner.spef" "$level/$level.func.$corner.sdc" "$level/$level.shift.$corner.sdc")
  done
done
for file in "${files[@]}"; do
  [[ -s $handoff/$file ]] || fail "missing or empty: $handoff/$file"
done

# The SDC copies must stand alone
for file in "$handoff"/*/*.sdc; do
  if grep -nE '^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff' "$file"; then
    fail "$file reads something outside the hand-off"
  fi
done

# Sessions
mkdir -p "$logs"
rows=()
for level in eqm_slice eqm_top; do
  for mode in func shift; do
    for corner in slow fast; do
      log=$logs/$level.$mode.$corner.log
      start=$SECONDS
      status=0
      (cd "$root" && PLATFORM_DIR=$platform EQM_CHECK_HANDOFF=$handoff EQM_CHECK_LEVEL=$level \
        EQM_CHECK_MODE=$mode EQM_CHECK_CORNER=$corner \
        timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit \
        scripts/handoff/time_view.tcl) > "$log" 2>&1 || status=$?
      [[ $status -eq 0 ]] || fail "$level $mode $corner stopped (exit $status, see $log)"
      ! grep -qE '^(Error|\[ERROR)' "$log" || fail "$level $mode $corner reports an error (see $log)"

      line=$(grep '^Found [0-9]* unannotated drivers' "$log") || fail "no annotation count in $log"
      unannotated=$(awk '{ print $2 }' <<< "$line")
      line=$(grep "^SLACK $level $mode $corner " "$log") || fail "no slack line in $log"
      [[ $line =~ ^SLACK\ [a-z_]+\ [a-z]+\ [a-z]+\ (-?[0-9]+\.[0-9])\ (-?[0-9]+\.[0-9])$ ]] \
        || fail "unparsed slack line in $log: $line"
      rows+=("$(printf '| %-9s | %-5s | %-6s | %10s | %9s | %11s | %7s |' "$level" "$mode" "$corner" \
        "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "$unannotated" "$((SECONDS - start)) s")")
    done
  done
done

# Table
{
  echo "Worst slack from $handoff"
  echo
  printf '| %-9s | %-5s | %-6s | %10s | %9s | %11s | %7s |\n' Level Mode Corner "Setup (ps)" "Hold (ps)" Unannotated Session
  echo "|-----------|-------|--------|------------|-----------|-------------|---------|"
  printf '%s\n' "${rows[@]}"
} | tee "$logs/slack.rpt"

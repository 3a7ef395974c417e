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

# A sign-off run removes its parasitics folder when it ends, and flat timing and
# the idle-to-load power read that extraction, so each level's SPEF files are
# copied while its run lasts, into build/signoff-parasitics/LEVEL.
cores=${SIGNOFF_CORES:-11}
kept=build/signoff-parasitics
keep_parasitics() {
  # A file is copied once its size and date have held for one poll and differ
  # from the copy's: a copy taken while sign-off still wrote the file was
  # found cut short (record 028)
  local level=$1 stop=$2
  local src=build/signoff/$level/parasitics dst=$kept/$level
  declare -A seen=() copied=()
  rm -rf "$dst"
  mkdir -p "$dst"
  while true; do
    local done_now=0
    [[ -e $stop ]] && done_now=1
    for f in "$src"/*.spef; do
      [[ -f $f ]] || continue
      local sig
      sig=$(stat -c '%s %Y' "$f" 2> /dev/null) || continue
      if [[ ${seen[$f]:-} == "$sig" && ${copied[$f]:-} != "$sig" ]]; then
        cp "$f" "$dst/${f##*/}.part" && mv "$dst/${f##*/}.part" "$dst/${f##*/}" && copied[$f]=$sig
      fi
      seen[$f]=$sig
    done
    [[ $done_now -eq 1 ]] && break
    sleep 5
  done
  rm -f "$dst"/*.part
}
signoff_level() {
  local level=$1
  local stop=$out/$level.stop
  rm -f "$stop"
  keep_parasitics "$level" "$stop" &
  local keeper=$!
  local status=0
  signoff run "signoff/$level.toml" -j "$cores" || status=$?
  touch "$stop"
  wait "$keeper"
  return $status
}

# Sign-off command, slice first since the top's levels check reads its run
step slice signoff_level eqm_slice
step top signoff_level eqm_top
# flat_timing.sh and idle_power.sh fail on a missing SPEF
export EQM_TOP_SPEF="$kept/eqm_top/{corner}.spef" EQM_SLICE_SPEF="$kept/eqm_slice/{corner}.spef"

# Own checks
step scan_slice bash scripts/scan_shift.sh slice
step scan_top bash scripts/scan_shift.sh top
step reset_sim bash scripts/reset_sim.sh
step flat_timing bash scripts/flat_timing.sh
EQM_TOP_SPEF=$kept/eqm_top/TT.spef EQM_SLICE_SPEF=$kept/eqm_slice/TT.spef step idle_power bash scripts/idle_power.sh
step utilization openroad -no_init -no_splash -exit scripts/utilization.tcl

echo
cat "$summary"
exit $failed

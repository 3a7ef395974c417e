#!/usr/bin/env bash
# Flat timing of eqm_top with its eight slices, and the clock tree figures
#
# Usage: scripts/flat_timing.sh [clocks]
set -euo pipefail

fail() {
  echo "FLAT TIMING FAIL: $*" >&2
  exit 1
}

only_clocks=0
case ${1:-} in
  "") ;;
  clocks) only_clocks=1 ;;
  *) echo "usage: $0 [clocks]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
signoff=$root/build/signoff
work=${EQM_FLAT_WORK:-$root/build/flat}
limit=${EQM_FLAT_TIMEOUT:-7200}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Inputs
# The SPEF paths may hold {corner} (SS, FF), and the slice's {instance} as well.
top_spef=$signoff/eqm_top/parasitics/'{corner}'.spef
slice_spef=$signoff/eqm_slice/parasitics/'{corner}'.spef
export EQM_TOP_NETLIST=${EQM_TOP_NETLIST:-$signoff/eqm_top/layout/final.v}
export EQM_SLICE_NETLIST=${EQM_SLICE_NETLIST:-$signoff/eqm_slice/layout/final.v}
top_spef=${EQM_TOP_SPEF:-$top_spef}
slice_spef=${EQM_SLICE_SPEF:-$slice_spef}
export EQM_CONSTRAINTS=${EQM_CONSTRAINTS:-$root/constraints}

command -v sta > /dev/null || fail "sta not found"
[[ -f $EQM_TOP_NETLIST ]] || fail "no top netlist $EQM_TOP_NETLIST"
[[ -f $EQM_SLICE_NETLIST ]] || fail "no slice netlist $EQM_SLICE_NETLIST"

# Liberty of a corner: the three VT flavours as the flow reads them, and the
# macros' only (typical) view
liberty_files() {
  local corner=$1 vt file files=()
  for vt in RVT LVT SLVT; do
    files+=(asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz)
  done
  files+=(fakeram7_128x64.lib fakeram_256x64.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)
  for file in "${files[@]}"; do
    [[ -f $platform/lib/NLDM/$file ]] || fail "no Liberty $platform/lib/NLDM/$file"
    echo "$platform/lib/NLDM/$file"
  done
}

liberty_files SS > /dev/null
liberty_files TT > /dev/null
liberty_files FF > /dev/null

# Sessions: level, mode, corner, clock figures
if [[ $only_clocks -eq 1 ]]; then
  sessions=("flat func SS 1")
else
  # The typical corner is timed in functional mode for the clock figures
  sessions=("flat func SS 1" "flat func TT 1" "flat func FF 1" "flat shift SS 0" "flat shift FF 0"
    "slice func SS 0" "slice func FF 0" "slice shift SS 0" "slice shift FF 0")
fi

run_session() {
  local level=$1 mode=$2 corner=$3 clocks=$4
  local session=$work/${level}_${mode}_$corner
  local start=$SECONDS status=0
  rm -rf "$session"
  mkdir -p "$session"
  EQM_FLAT_LEVEL=$level EQM_FLAT_MODE=$mode EQM_FLAT_CORNER=$corner EQM_FLAT_CLOCKS=$clocks \
    EQM_FLAT_SESSION=$session EQM_FLAT_LIBERTY="$(liberty_files "$corner")" \
    EQM_TOP_SPEF=${top_spef//\{corner\}/$corner} EQM_SLICE_SPEF=${slice_spef//\{corner\}/$corner} \
    timeout "$limit" sta -no_splash -exit "$root/scripts/flat_timing.tcl" > "$session/sta.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$session/status"
}

# Four sessions at a time, each with one thread
mkdir -p "$work"
for entry in "${sessions[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n || true
  done
  run_session $entry &
done
wait

# Session results
problems=()
logs=()
records=$work/records.tsv
: > "$records"
for entry in "${sessions[@]}"; do
  read -r level mode corner clocks <<< "$entry"
  session=$work/${level}_${mode}_$corner
  logs+=("$session/sta.log")
  read -r status seconds < "$session/status"
  echo "$level $mode $corner: exit $status, $seconds s"
  [[ -f $session/record.tsv ]] && cat "$session/record.tsv" >> "$records"
  if [[ $status -eq 124 ]]; then
    problems+=("$level $mode $corner timed out after $limit s")
  elif [[ $status -ne 0 ]]; then
    problems+=("$level $mode $corner stopped: $(grep -m1 '^Error' "$session/sta.log" || tail -1 "$session/sta.log")")
  elif ! grep -qx complete "$session/record.tsv" 2> /dev/null; then
    problems+=("$level $mode $corner did not complete")
  fi
  # Reading the netlists or the SPEF must give no warning at all.
  unread=$(grep -cE '^Warning.*(\.spef|\.v)(\.gz)? line [0-9]+|^Warning.*not found' "$session/sta.log" || true)
  [[ $unread -eq 0 ]] || problems+=("$level $mode $corner: $unread warnings on reading the inputs (see $session/sta.log)")
done

# Clock figures
clock_report=$work/clock_figures.rpt
{
  echo "Clock tree figures of eqm_top with its eight slices"
  echo
  echo "Top netlist    $EQM_TOP_NETLIST"
  echo "Slice netlist  $EQM_SLICE_NETLIST"
  echo "Top SPEF       $top_spef"
  echo "Slice SPEF     $slice_spef"
  echo "Constraints    $EQM_CONSTRAINTS"
  echo
  echo "Latency is the late (max) arrival of the rising edge of the clock, from its"
  echo "port with the SDC's driving cell to the pin, with the functional SDC's"
  echo "derates (cells and nets 1.05, typical-only macros 1.10). Skew is the latest"
  echo "minus the earliest of these late latencies over register and macro clock pins."
  corners=(SS TT FF)
  [[ $only_clocks -eq 0 ]] || corners=(SS)
  for corner in "${corners[@]}"; do
    [[ $corner == SS ]] && title="SS, judged" || title="$corner, for information"
    echo
    echo "$title (ps)"
    awk -F'\t' -v corner=$corner '
      $1 == "clock" && $2 == corner {
        printf "%-26s %8s  %-12s %-7s %s\n", $3, $4, $5, (corner == "SS" ? $6 : "-"), $7
        found = 1
      }
      BEGIN { printf "%-26s %8s  %-12s %-7s %s\n", "Figure", "Value", "Target", "Verdict", "Pins" }
      END { if (!found) print "(not measured)" }' "$records"
  done
} > "$clock_report"
clock_rows=$(awk -F'\t' '$1 == "clock" && $2 == "SS"' "$records" | wc -l)
clock_missed=$(awk -F'\t' '$1 == "clock" && $2 == "SS" && $6 == "missed"' "$records" | wc -l)
clock_problems=("${problems[@]}")
[[ $clock_rows -gt 0 ]] || clock_problems+=("no clock figures at SS")
[[ $clock_missed -eq 0 ]] || clock_problems+=("$clock_missed clock figures missed at SS")
if [[ ${#clock_problems[@]} -eq 0 ]]; then
  echo "CLOCK FIGURES PASS" >> "$clock_report"
else
  printf 'CLOCK FIGURES FAIL: %s\n' "${clock_problems[@]}" >> "$clock_report"
fi
cat "$clock_report"

if [[ $only_clocks -eq 1 ]]; then
  [[ ${#clock_problems[@]} -eq 0 ]] || exit 1
  exit 0
fi

# Timing report
timing_report=$work/flat_timing.rpt
negative=$(awk -F'\t' '$1 == "summary" && $2 == "flat" && ($6 < 0 || $9 < 0)' "$records" | wc -l)
[[ $negative -eq 0 ]] || problems+=("negative slack in $negative of the five flat sessions")
{
  echo "Flat timing of eqm_top with its eight slices"
  echo
  echo "Top netlist    $EQM_TOP_NETLIST"
  echo "Slice netlist  $EQM_SLICE_NETLIST"
  echo "Top SPEF       $top_spef"
  echo "Slice SPEF     $slice_spef"
  echo "Constraints    $EQM_CONSTRAINTS"
  echo "Liberty        ASAP7 RVT, LVT and SLVT at SS, TT or FF, macros typical only"
  echo
  echo "Flat slack (ps)"
  awk -F'\t' '
    BEGIN { printf "%-6s %-6s %10s %12s %8s %10s %12s %8s %10s\n", "Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing", "Endpoints" }
    $1 == "summary" && $2 == "flat" { printf "%-6s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d %10d\n", $3, $4, $6, $7, $8, $9, $10, $11, $5 }' "$records"
  echo
  echo "Hold inside the slices (ps). Internal paths start and end in one slice,"
  echo "endpoint paths end in a slice and may start anywhere. The own run is the"
  echo "slice alone with its own SDC and port budgets."
  awk -F'\t' '
    $1 == "slicehold" && $7 != "none" {
      key = $3 " " $4
      if (!(key in seen)) { seen[key] = 1; order[++count] = key }
      cell = $2 " " key " " $6
      if (!(cell in worst) || $7 < worst[cell]) { worst[cell] = $7; line[cell] = $0 }
    }
    function show(cell) { return cell in worst ? sprintf("%.1f", worst[cell]) : "-" }
    END {
      printf "%-6s %-6s %13s %13s %14s %14s\n", "Mode", "Corner", "Own internal", "Own endpoint", "Flat internal", "Flat endpoint"
      for (i = 1; i <= count; i++) {
        split(order[i], part, " ")
        printf "%-6s %-6s %13s %13s %14s %14s\n", part[1], part[2], show("slice " order[i] " internal"),
          show("slice " order[i] " endpoints"), show("flat " order[i] " internal"), show("flat " order[i] " endpoints")
      }
      print ""
      print "Those worst hold paths"
      for (i = 1; i <= count; i++) {
        for (level = 1; level <= 2; level++) {
          for (scope = 1; scope <= 2; scope++) {
            cell = (level == 1 ? "slice" : "flat") " " order[i] " " (scope == 1 ? "internal" : "endpoints")
            if (!(cell in line)) continue
            split(line[cell], field, "\t")
            printf "%-5s %-5s %-3s %-9s %8.1f  %s -> %s (%s)\n", field[2], field[3], field[4], field[6], field[7], field[8], field[9], field[10]
          }
        }
      }
    }' "$records"
  for mode in func shift; do
    for corner in SS FF; do
      for kind in setup hold; do
        echo
        echo "Five worst $kind paths, $mode $corner (ps); Regions lists where the data path runs"
        awk -F'\t' -v mode=$mode -v corner=$corner -v kind=$kind '
          BEGIN { printf "%8s  %-22s %s\n", "Slack", "Regions", "Start -> End" }
          $1 == "path" && $2 == "flat" && $3 == mode && $4 == corner && $5 == kind {
            printf "%8.1f  %-22s %s -> %s\n", $7, $10 (index($10, ",") ? " (crosses)" : ""), $8, $9
          }' "$records"
      done
    done
  done
  echo
  echo "Warnings other than Liberty timing groups on output ports (1212)"
  cat "${logs[@]}" | grep -E '^Warning' | grep -v '^Warning 1212' | sort | uniq -c | sort -rn | head -20 || true
  echo
  if [[ ${#problems[@]} -eq 0 ]]; then
    echo "FLAT TIMING PASS"
  else
    printf 'FLAT TIMING FAIL: %s\n' "${problems[@]}"
  fi
} > "$timing_report"
cat "$timing_report"

[[ ${#problems[@]} -eq 0 && ${#clock_problems[@]} -eq 0 ]] || exit 1

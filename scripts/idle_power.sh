#!/usr/bin/env bash
# Idle-to-load standard-cell power of the block at the typical corner
#
# Usage: scripts/idle_power.sh [--dev]
# The inputs are the sign-off netlists and parasitics unless EQM_SLICE_NETLIST,
# EQM_SLICE_SPEF, EQM_TOP_NETLIST, EQM_TOP_SPEF or EQM_SLICE_LIB say otherwise.
# --dev writes into build/power/dev and takes each level that is not given by
# netlist and parasitics from the flow's clock-tree or placed database
# (EQM_SLICE_DB, EQM_TOP_DB).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
limit_pct=15
time_limit=${EQM_POWER_TIMEOUT:-1800}

fail() {
  echo "IDLE POWER FAIL: $*" >&2
  exit 1
}

dev=0
case ${1:-} in
  "") ;;
  --dev) dev=1 ;;
  *) echo "usage: $0 [--dev]" >&2; exit 2 ;;
esac

# Tools
for tool in verilator yosys sta python3 awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ $dev -eq 0 ]] || command -v openroad > /dev/null || fail "openroad not found"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ -d $platform/lib/NLDM ]] || fail "no ASAP7 Liberty under $platform"

# Typical Liberty of the three VT flavours
cell_libs=()
for vt in RVT LVT SLVT; do
  cell_libs+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
    "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
    "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz")
done
for file in "${cell_libs[@]}"; do
  [[ -f $file ]] || fail "no Liberty $file"
done

# Macros of each level, from the design descriptions
design_list() {
  python3 -c '
import json, sys
for item in json.load(open(sys.argv[1]))[sys.argv[2]]:
    print(item)
' "$1" "$2" || fail "cannot read $2 from $1"
}
mapfile -t slice_macros < <(design_list designs/eqm_slice.json macros)
mapfile -t top_macros < <(design_list designs/eqm_top.json macros)
[[ ${#slice_macros[@]} -gt 0 && ${#top_macros[@]} -gt 0 ]] || fail "no macros in the design descriptions"

# Inputs
slice_lib=${EQM_SLICE_LIB:-build/flow/eqm_slice/abstract/eqm_slice_typical.lib}
[[ -s $slice_lib ]] || fail "no slice Liberty $slice_lib"
for macro in "${top_macros[@]}"; do
  [[ $macro == eqm_slice || -f $platform/lib/NLDM/$macro.lib ]] || fail "no Liberty for $macro"
done
sources=()
slice_netlist=${EQM_SLICE_NETLIST:-build/signoff/eqm_slice/layout/final.v}
slice_spef=${EQM_SLICE_SPEF:-build/signoff/eqm_slice/parasitics/TT.spef}
top_netlist=${EQM_TOP_NETLIST:-build/signoff/eqm_top/layout/final.v}
top_spef=${EQM_TOP_SPEF:-build/signoff/eqm_top/parasitics/TT.spef}
slice_clock_tree=1
top_clock_tree=1
out=build/power
if [[ $dev -eq 1 ]]; then
  out=build/power/dev
  for level in slice top; do
    # A level given by netlist and parasitics keeps them.
    netlist_variable=EQM_${level^^}_NETLIST
    spef_variable=EQM_${level^^}_SPEF
    [[ -z ${!netlist_variable:-} || -z ${!spef_variable:-} ]] || continue

    design=eqm_$level
    results=build/flow/$design/results/asap7/$design/base
    db_variable=EQM_${level^^}_DB
    db=${!db_variable:-}
    if [[ -z $db ]]; then
      db=$results/4_cts.odb
      [[ -f $db ]] || db=$results/3_place.odb
    fi
    [[ -f $db ]] || fail "no $level database $db"
    mkdir -p "$out/$design"
    echo "$level database: $db"
    libs=("${cell_libs[@]}")
    for macro in "${top_macros[@]}"; do
      [[ $macro == eqm_slice ]] || libs+=("$platform/lib/NLDM/$macro.lib")
    done
    [[ $level == slice ]] || libs+=("$slice_lib")
    EQM_POWER_DB=$db EQM_POWER_OUT=$out/$design EQM_POWER_LIBS="${libs[*]}" EQM_POWER_RC=$platform/setRC.tcl \
      timeout "$time_limit" openroad -exit -no_init -no_splash -threads 4 scripts/power/dev_views.tcl \
      > "$out/$design/views.log" 2>&1 || fail "openroad could not write the $level views (see $out/$design/views.log)"
    declare "${level}_netlist=$out/$design/final.v" "${level}_spef=$out/$design/estimated.spef"

    # A database from before the clock tree is timed with ideal clocks.
    if [[ $(basename "$db") =~ ^[0-3]_ ]]; then
      declare "${level}_clock_tree=0"
      sources+=("${level^} database: $db (ideal clocks, parasitics estimated from placement)")
    else
      sources+=("${level^} database: $db (propagated clocks, parasitics estimated from placement)")
    fi
  done
fi
[[ -s $slice_netlist ]] || fail "no slice netlist $slice_netlist"
[[ -s $slice_spef ]] || fail "no slice parasitics $slice_spef"
[[ -s $top_netlist ]] || fail "no top netlist $top_netlist"
[[ -s $top_spef ]] || fail "no top parasitics $top_spef"
mkdir -p "$out"
rm -f "$out"/*.mw "$out/idle_power.rpt"
sources+=("Slice netlist: $slice_netlist" "Slice parasitics: $slice_spef" "Slice Liberty: $slice_lib"
  "Top netlist: $top_netlist" "Top parasitics: $top_spef")

# Cell models from Liberty. Only the cells' ports are traced, because the
# activity is read per pin.
script=""
for file in "${cell_libs[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_data_latch $file; "
done
timeout "$time_limit" yosys -q -p "$script write_verilog -noattr $out/cells_liberty.v" > "$out/yosys.log" 2>&1 \
  || fail "yosys could not write cell models (see $out/yosys.log)"
awk '
  /^module / { delete ports; print "/*verilator tracing_on*/"; print; next }
  /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
  /^  (input|output|inout|wire|reg) / {
    name = $NF; sub(/;$/, "", name)
    print (name in ports ? "/*verilator tracing_on*/" : "/*verilator tracing_off*/") $0
    next
  }
  { print }' "$out/cells_liberty.v" > "$out/cells.v"

# Simulators
build_sim() {
  local level=$1 scope=$2
  shift 2
  local work=$out/sim_$level
  rm -rf "$work"
  mkdir -p "$work"
  cat > "$work/trace.vlt" << EOF
\`verilator_config
tracing_off -scope "*"
tracing_on -scope "$scope"
EOF
  # The dump holds the netlist's nets, one level below it the cells' pins and the
  # ports of its hard blocks. In sta the loads of a block output get no activity
  # unless the output itself has some.
  local depth
  depth=$(($(tr -cd . <<< "$scope" | wc -c) + 2))
  local start=$SECONDS
  timeout "$time_limit" verilator --binary --timing -j 4 --trace --trace-underscore --trace-depth $depth \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP +define+EQM_NO_WATCHERS \
    --prefix Veqm_power --Mdir "$work/obj" -o eqm_power_sim -I"$root/tb" \
    "+define+EQM_POWER_SCOPE=$scope" "$work/trace.vlt" "$@" \
    -v "$out/cells.v" -v scripts/power/icg_cells.v \
    model/eqm_model_pkg.sv tb/eqm_tb.sv scripts/power/activity_dump.sv \
    > "$work/verilate.log" 2>&1 || fail "Verilator could not build the $level simulation (see $work/verilate.log)"
  echo "$level simulation built in $((SECONDS - start)) s"
}

mapfile -t top_files < <(design_list designs/eqm_top.json files)
mapfile -t slice_files < <(design_list designs/eqm_slice.json files)
models=()
for file in "${top_files[@]}"; do
  [[ $file != macros/models/* ]] || models+=(-v "$file")
done

# Slice: the RTL top with u_slice0 as the slice netlist
sed 's/^module eqm_slice (/module eqm_slice_netlist (/' "$slice_netlist" > "$out/slice_netlist.v"
[[ $(grep -c '^module eqm_slice_netlist (' "$out/slice_netlist.v") -eq 1 ]] || fail "no module eqm_slice in $slice_netlist"
sed 's/^  eqm_slice u_slice0 (/  eqm_slice_netlist u_slice0 (/' rtl/eqm_top.sv > "$out/eqm_top_slice0.sv"
[[ $(grep -c 'eqm_slice_netlist u_slice0' "$out/eqm_top_slice0.sv") -eq 1 ]] || fail "no instance u_slice0 in rtl/eqm_top.sv"
rtl=()
for file in "${top_files[@]}"; do
  [[ $file == macros/models/* || $file == rtl/eqm_top.sv ]] || rtl+=("$file")
done
build_sim slice eqm_tb.dut.u_slice0 "${rtl[@]}" "$out/eqm_top_slice0.sv" "$out/slice_netlist.v" "${models[@]}"

# Top: the top netlist with its slices as RTL
rtl=()
for file in "${slice_files[@]}"; do
  [[ $file == macros/models/* ]] || rtl+=("$file")
done
build_sim top eqm_tb.dut "${rtl[@]}" "$top_netlist" "${models[@]}"

# Runs. The first finds the bench's window and must pass; the second dumps
# that window and stops just after it.
window_of() {
  local log=$1 test=$2 start end
  start=$(awk -v key="${test}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  end=$(awk -v key="${test}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  [[ $start =~ ^[0-9]+(\.[0-9]+)?$ && $end =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no $test window in $log"
  echo "$start $end"
}

simulate() {
  local level=$1 test=$2
  local work=$out/sim_$level
  local log=$work/$test.log start status window from to
  start=$SECONDS
  status=0
  timeout "$time_limit" "$work/obj/eqm_power_sim" "+test=$test" > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || fail "$level $test run stopped (exit $status, see $log)"
  [[ $(grep -v '^-' "$log" | tail -1) == "BENCH PASS" ]] || fail "$level $test run did not pass (see $log)"
  ! grep -q 'BENCH FAIL\|%Error' "$log" || fail "$level $test run reports an error (see $log)"
  window=$(window_of "$log" "$test")
  read -r from to <<< "$window"
  echo "$level $test run: $((SECONDS - start)) s, window $from to $to ns"

  start=$SECONDS
  status=0
  timeout "$time_limit" "$work/obj/eqm_power_sim" "+test=$test" "+power_vcd=$work/$test.full.vcd" \
    "+power_from_ns=$from" "+power_to_ns=$to" > "$work/$test.dump.log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || fail "$level $test dump stopped (exit $status, see $work/$test.dump.log)"
  [[ $(window_of "$work/$test.dump.log" "$test") == "$window" ]] || fail "$level $test dump ran a different window"

  # Cut to the window: the last timestamp kept is its end, with no changes at it.
  # The first values go inside $dumpvars, because sta drops the first change
  # after the first timestamp otherwise.
  awk -v end="$(awk -v ns="$to" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')" '
    /^#[0-9]/ {
      stamps++
      if (stamps == 2) print "$end"
      if (substr($0, 2) + 0 >= end) { print "#" end; found = 1; exit }
      print
      if (stamps == 1) print "$dumpvars"
      next
    }
    { print }
    END { if (!found || stamps < 2) exit 1 }' "$work/$test.full.vcd" > "$work/$test.vcd" \
    || fail "$level $test dump ends before the window's end"
  rm -f "$work/$test.full.vcd"
  echo "$level $test dump: $((SECONDS - start)) s, $(du -m "$work/$test.vcd" | cut -f1) MB"
  echo "$from $to" > "$work/$test.window"
}

for level in slice top; do
  for test in workload idle; do
    simulate $level $test
  done
done
for test in workload idle; do
  cmp -s "$out/sim_slice/$test.window" "$out/sim_top/$test.window" || fail "the two $test runs have different windows"
done

# Hard-block views for power. sta propagates activity through registers and
# logic but not through a block's clock-to-output arcs, so the block outputs and
# every pin they feed would keep no activity. Without timing groups the outputs
# become starting points that take their activity from the dump. The blocks' own
# power is subtracted anyway.
mkdir -p "$out/liberty"
for macro in "${top_macros[@]}"; do
  source_lib=$platform/lib/NLDM/$macro.lib
  [[ $macro != eqm_slice ]] || source_lib=$slice_lib
  awk '
    skip == 0 && /^[ \t]*timing[ \t]*\([^)]*\)[ \t]*\{/ { skip = 1; depth = 0 }
    skip == 1 {
      line = $0
      depth += gsub(/\{/, "", line) - gsub(/\}/, "", line)
      if (depth <= 0) skip = 0
      next
    }
    { print }
    END { if (skip) exit 1 }' "$source_lib" > "$out/liberty/$macro.lib" || fail "unbalanced timing group in $source_lib"
  ! grep -qE '^[[:space:]]*timing[[:space:]]*\(' "$out/liberty/$macro.lib" || fail "timing groups left in $out/liberty/$macro.lib"
  grep -qE "^[[:space:]]*cell[[:space:]]*\(\"?$macro\"?\)" "$out/liberty/$macro.lib" || fail "no cell $macro in $source_lib"
done

# Power
power() {
  local level=$1 test=$2
  local work=$out/sim_$level
  local report=$out/sta_${level}_$test.log
  local design=eqm_$level netlist spef scope clock_tree libs=("${cell_libs[@]}") macros=() start status
  if [[ $level == slice ]]; then
    netlist=$slice_netlist spef=$slice_spef scope=eqm_tb/dut/u_slice0 clock_tree=$slice_clock_tree
    macros=("${slice_macros[@]}")
  else
    netlist=$top_netlist spef=$top_spef scope=eqm_tb/dut clock_tree=$top_clock_tree
    macros=("${top_macros[@]}")
  fi
  for macro in "${macros[@]}"; do
    libs+=("$out/liberty/$macro.lib")
  done
  start=$SECONDS
  status=0
  EQM_POWER_LIBS="${libs[*]}" EQM_POWER_NETLIST=$netlist EQM_POWER_TOP=$design EQM_POWER_SPEF=$spef \
    EQM_POWER_CLOCK_TREE=$clock_tree EQM_POWER_SDC=constraints/$design.func.sdc \
    EQM_POWER_SCOPE=$scope EQM_POWER_VCD=$work/$test.vcd EQM_POWER_MACROS="${macros[*]}" \
    timeout "$time_limit" sta -no_init -no_splash -threads 4 -exit scripts/power/power.tcl > "$report" 2>&1 || status=$?
  [[ $status -eq 0 ]] || fail "sta stopped on $level $test (exit $status, see $report)"
  ! grep -q '^Error' "$report" || fail "sta reports an error on $level $test (see $report)"

  # Every loaded driver has parasitics, and every standard-cell pin takes its
  # activity from the dump or from a clock
  local line pins
  line=$(grep '^PARASITICS unannotated' "$report") || fail "no parasitics count in $report"
  [[ $line =~ ^PARASITICS\ unannotated\ ([0-9]+)$ ]] || fail "unparsed parasitics line in $report: $line"
  [[ ${BASH_REMATCH[1]} -eq 0 ]] || fail "$level $test: ${BASH_REMATCH[1]} loaded drivers have no parasitics in $spef"

  line=$(grep '^ACTIVITY pins' "$report") || fail "no activity count in $report"
  [[ $line =~ ^ACTIVITY\ pins\ ([0-9]+)\ missing\ ([0-9]+)$ ]] || fail "unparsed activity line in $report: $line"
  pins=${BASH_REMATCH[1]}
  [[ $pins -gt 0 && ${BASH_REMATCH[2]} -eq 0 ]] \
    || fail "$level $test: ${BASH_REMATCH[2]} of $pins standard-cell pins have no activity (see $report)"

  line=$(grep '^POWER total_mw' "$report") || fail "no power figure in $report"
  [[ $line =~ ^POWER\ total_mw\ ([0-9.]+)\ macro_mw\ ([0-9.]+)\ macros\ ([0-9]+)\ cells_mw\ ([0-9.]+)$ ]] \
    || fail "unparsed power line in $report: $line"
  local cells_mw=${BASH_REMATCH[4]} counted=${BASH_REMATCH[3]} expected
  expected=$(grep -cE "^ *($(IFS='|'; echo "${macros[*]}")) " "$netlist" || true)
  [[ $counted -eq $expected && $expected -gt 0 ]] \
    || fail "$level $test: $expected macro instances in the netlist, $counted in the power report"
  echo "$cells_mw" > "$out/${level}_$test.mw"
  echo "$level $test power: $((SECONDS - start)) s, $pins standard-cell pins annotated, standard cells $cells_mw mW"
}

for level in slice top; do
  for test in workload idle; do
    power $level $test
  done
done

# Block figure: the top's own cells and eight slices
read -r slice_idle < "$out/slice_idle.mw"
read -r slice_load < "$out/slice_workload.mw"
read -r top_idle < "$out/top_idle.mw"
read -r top_load < "$out/top_workload.mw"
{
  echo "Idle-to-load standard-cell power, typical corner"
  echo
  printf '%s\n' "${sources[@]}"
  for test in workload idle; do
    read -r from to < "$out/sim_slice/$test.window"
    awk -v t="${test^}" -v f="$from" -v e="$to" 'BEGIN { printf "%s window: %s to %s ns (%.1f ns)\n", t, f, e, e - f }'
  done
  echo
  awk -v si="$slice_idle" -v sl="$slice_load" -v ti="$top_idle" -v tl="$top_load" -v limit="$limit_pct" '
    BEGIN {
      bi = ti + 8 * si
      bl = tl + 8 * sl
      if (bl <= 0) exit 1
      ratio = 100 * bi / bl
      printf "| %-22s | %10s | %10s |\n", "Standard cells (mW)", "Idle", "Workload"
      printf "|%s|%s|%s|\n", "------------------------", "------------", "------------"
      printf "| %-22s | %10.4f | %10.4f |\n", "Slice (u_slice0)", si, sl
      printf "| %-22s | %10.4f | %10.4f |\n", "Top, own cells", ti, tl
      printf "| %-22s | %10.4f | %10.4f |\n", "Block (top + 8 slices)", bi, bl
      printf "\nIdle to workload: %.2f%% (limit %d%%)\n", ratio, limit
      printf "%s\n", ratio <= limit ? "IDLE POWER PASS" : "IDLE POWER FAIL"
    }'
} > "$out/idle_power.rpt" || fail "no workload power to divide by"
cat "$out/idle_power.rpt"
[[ $(tail -1 "$out/idle_power.rpt") == "IDLE POWER PASS" ]] || exit 1

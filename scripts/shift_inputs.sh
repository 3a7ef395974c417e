#!/usr/bin/env bash
# Every endpoint behind the functional inputs must be a scan flop's D pin on scan_en
set -euo pipefail

fail() {
  echo "SHIFT INPUTS FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
signoff=$root/build/signoff
work=${EQM_SHIFT_INPUTS_WORK:-$root/build/shift_inputs}
limit=${EQM_SHIFT_INPUTS_TIMEOUT:-1800}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Inputs
export EQM_TOP_NETLIST=${EQM_TOP_NETLIST:-$signoff/eqm_top/layout/final.v}
export EQM_SLICE_NETLIST=${EQM_SLICE_NETLIST:-$signoff/eqm_slice/layout/final.v}
command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
[[ -f $EQM_TOP_NETLIST ]] || fail "no top netlist $EQM_TOP_NETLIST"
[[ -f $EQM_SLICE_NETLIST ]] || fail "no slice netlist $EQM_SLICE_NETLIST"

# One corner is enough, since only the cells' pins and arcs are used.
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=(asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz)
done
liberty+=(fakeram7_128x64.lib fakeram_256x64.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)
liberty=("${liberty[@]/#/$platform/lib/NLDM/}")
for file in "${liberty[@]}"; do
  [[ -f $file ]] || fail "no Liberty $file"
done

# Walk
mkdir -p "$work"
log=$work/sta.log
records=$work/records.tsv
report=$work/shift_inputs.rpt
rm -f "$log" "$records" "$report"
start=$SECONDS
status=0
EQM_SHIFT_INPUTS_LIBERTY="${liberty[*]}" EQM_SHIFT_INPUTS_RECORD=$records \
  timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/shift_inputs.tcl" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))
[[ $status -ne 124 ]] || fail "sta timed out after $limit s"
[[ $status -eq 0 ]] || fail "sta stopped: $(grep -m1 '^Error' "$log" || tail -1 "$log")"

# The Liberty warnings on timing groups of output ports are the kit's own.
# Any other line from sta, such as a netlist warning, fails the check.
unexpected=$(grep -cvE '^Warning 1212: \S+\.lib(\.gz)? line [0-9]+, timing group from output port\.$' "$log" || true)
[[ $unexpected -eq 0 ]] || fail "$unexpected unexpected lines in $log, the first: $(grep -m1 -vE '^Warning 1212: ' "$log")"
[[ -f $records ]] && grep -qx complete "$records" || fail "sta did not complete $records"
unparsed=$(awk -F'\t' '
  $1 == "port" && NF == 5 && $4 ~ /^[0-9]+$/ && $5 ~ /^[0-9]+$/ { next }
  $1 == "endpoint" && NF == 7 && ($6 == "pass" || $6 == "fail") { next }
  $1 == "complete" && NF == 1 { next }
  { count++ }
  END { print count + 0 }' "$records")
[[ $unparsed -eq 0 ]] || fail "$unparsed unparsed lines in $records"

# Summary by port group
# An endpoint reached from several ports of a group is counted once. A port
# without a load is unused (the slice reads only some of the record's bits)
# and is counted apart. A port with a load that reaches nothing means the walk
# failed.
{
  echo "Functional inputs in scan shift mode"
  echo
  echo "Top netlist    $EQM_TOP_NETLIST"
  echo "Slice netlist  $EQM_SLICE_NETLIST"
  echo "Run time       $seconds s"
  echo
  awk -F'\t' '
    $1 == "port" {
      if (!($2 in ports)) order[++groups] = $2
      ports[$2]++
      if ($4 == 0) unused[$2]++
      else if ($5 == 0) lost[$2] = lost[$2] " " $3
    }
    $1 == "endpoint" && !(($2, $4) in seen) {
      seen[$2, $4] = 1
      endpoints[$2]++
      if (!(($2, $5) in count)) kinds[$2] = kinds[$2] SUBSEP $5
      count[$2, $5]++
    }
    END {
      for (i = 1; i <= groups; i++) {
        group = order[i]
        split(substr(kinds[group], 2), names, SUBSEP)
        line = ""
        for (k = 1; k in names; k++) line = line (k > 1 ? ", " : "") count[group, names[k]] " " names[k]
        printf "%s: %d ports (%d unused), %d endpoints: %s\n", group, ports[group], unused[group], endpoints[group], (line == "" ? "none" : line)
        if (lost[group] != "") printf "%s: ports with loads that reach no endpoint:%s\n", group, lost[group]
      }
    }' "$records"
  failing=$(awk -F'\t' '$1 == "endpoint" && $6 == "fail"' "$records" | cut -f4 | sort -u | wc -l)
  if [[ $failing -gt 0 ]]; then
    echo
    echo "Endpoints outside the argument (kind, pin, cell, first port)"
    awk -F'\t' '$1 == "endpoint" && $6 == "fail" && !($4 in seen) { seen[$4] = 1; printf "  %s  %s  (%s)  from %s\n", $5, $4, $7, $3 }' "$records"
  fi

  problems=()
  groups=$(awk -F'\t' '$1 == "port"' "$records" | cut -f2 | sort -u | tr '\n' ' ')
  expected="arm cpl0 cpl1 cpl2 cpl3 cpl4 cpl5 cpl6 cpl7 eqe_credit msix_ack ring_in "
  [[ $groups == "$expected" ]] || problems+=("port groups $groups, not $expected")
  lost=$(awk -F'\t' '$1 == "port" && $4 > 0 && $5 == 0' "$records" | wc -l)
  [[ $lost -eq 0 ]] || problems+=("$lost ports with loads reach no endpoint")
  [[ $failing -eq 0 ]] || problems+=("$failing endpoints are not scan D pins on scan_en")
  empty=$(awk -F'\t' '$1 == "port" { group[$2] = 1 } $1 == "endpoint" && $6 == "pass" { found[$2] = 1 }
    END { for (name in group) if (!(name in found)) count++; print count + 0 }' "$records")
  [[ $empty -eq 0 ]] || problems+=("$empty port groups reach no scan D pin")
  echo
  if [[ ${#problems[@]} -eq 0 ]]; then
    echo "SHIFT INPUTS PASS"
  else
    echo "SHIFT INPUTS FAIL: $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
  fi
} > "$report"
cat "$report"

tail -1 "$report" | grep -qx "SHIFT INPUTS PASS" || exit 1

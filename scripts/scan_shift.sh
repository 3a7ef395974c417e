#!/usr/bin/env bash
# Scan shift simulation through every stitched chain of a placed or routed database
#
# Usage: scripts/scan_shift.sh slice|top [--db FILE] [--netlist FILE]
set -euo pipefail

usage() {
  echo "usage: $0 slice|top [--db FILE] [--netlist FILE]" >&2
  exit 2
}

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

[[ $# -ge 1 ]] || usage
case $1 in
  slice | top) design=eqm_$1 ;;
  *) usage ;;
esac
shift

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/$design/results/asap7/$design/base
logs=$root/build/flow/$design/logs/asap7/$design/base
db=""
netlist=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Tools and inputs
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ -d $platform/lib/NLDM ]] || fail "no ASAP7 Liberty under $platform"
if [[ -z $db ]]; then
  db=$results/6_final.odb
  [[ -f $db ]] || db=$results/3_place.odb
fi
[[ -f $db ]] || fail "no database $db"
[[ -z $netlist || -f $netlist ]] || fail "no netlist $netlist"
echo "database: $db"

work=$root/build/scan/$design
[[ -z $netlist ]] || work=${work}_$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

# Chains from the stitch report
grep -h 'FLW-0722' "$logs"/3_*.log 2> /dev/null | sort -u > "$work/stitch.txt" || true
[[ -s $work/stitch.txt ]] || fail "no stitch report (FLW-0722) in $logs"
sed -nE 's/.*Chain scan_in\[([0-9]+)\] (\w+) ([0-9]+) flops$/\1 \2 \3/p' "$work/stitch.txt" > "$work/chains.txt"
[[ $(wc -l < "$work/chains.txt") -eq $(wc -l < "$work/stitch.txt") ]] || fail "unparsed stitch report line in $work/stitch.txt"
[[ $(cut -d' ' -f1 "$work/chains.txt" | sort -u | wc -l) -eq $(wc -l < "$work/chains.txt") ]] \
  || fail "a scan bit appears twice in the stitch report"
awk '
  { bit[NR - 1] = $1; length_of[NR - 1] = $3; if ($3 > longest) longest = $3 }
  END {
    printf "localparam int CHAIN_COUNT = %d;\nlocalparam int LONGEST = %d;\n", NR, longest
    print "function automatic int chain_bit(input int chain);\n  case (chain)"
    for (i = 0; i < NR; i++) printf "    %d: return %d;\n", i, bit[i]
    print "    default: return 0;\n  endcase\nendfunction"
    print "function automatic int chain_length(input int chain);\n  case (chain)"
    for (i = 0; i < NR; i++) printf "    %d: return %d;\n", i, length_of[i]
    print "    default: return 0;\n  endcase\nendfunction"
  }' "$work/chains.txt" > "$work/chains.svh"

# Netlist, port map and stubs
SCAN_DB=$db SCAN_OUT=$work timeout 300 openroad -exit -no_init -threads 4 "$root/scripts/scan/netlist.tcl" \
  > "$work/openroad.log" 2>&1 || fail "openroad could not write the netlist (see $work/openroad.log)"
if [[ -n $netlist ]]; then
  cp "$netlist" "$work/netlist.v"
  echo "netlist: $netlist"
fi
scan_flops=$(grep -cE '^ *SDF[HL]x[0-9]' "$work/netlist.v" || true)
stitched=$(awk '{ total += $3 } END { print total }' "$work/chains.txt")
[[ $scan_flops -eq $stitched ]] || fail "netlist has $scan_flops scan flops, stitch report lists $stitched"

# Cell models from the typical Liberty of the three VT flavours
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz")
  done
  liberty[-1]=$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  liberty+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
script=""
for file in "${liberty[@]}"; do
  [[ -f $file ]] || fail "no Liberty $file"
  script+="read_liberty -ignore_miss_func -ignore_miss_data_latch $file; "
done
timeout 300 yosys -q -p "$script write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 \
  || fail "yosys could not write cell models (see $work/yosys.log)"

# Compile and shift
models=$root/macros/models
timeout 600 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$root/scripts/scan/scan_shift_tb.sv" "$work/netlist.v" "$work/stubs.v" "$work/cells.v" \
  "$root/scripts/scan/icg_models.v" "$models"/*.v > "$work/iverilog.log" 2>&1 \
  || { cat "$work/iverilog.log" >&2; fail "compile error"; }
start=$SECONDS
status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/vvp.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || { tail -20 "$work/vvp.log" >&2; fail "simulation stopped (exit $status)"; }
cat "$work/vvp.log"
echo "simulation time: $((SECONDS - start)) s"
grep -q '^SCAN SHIFT PASS' "$work/vvp.log" || fail "see $work/vvp.log"

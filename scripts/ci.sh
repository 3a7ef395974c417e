#!/bin/bash
# The checks that CI runs on every landing, in order, stopping at the first failure
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

step() {
    echo
    echo "== $* ($(date +%H:%M:%S))"
}

# A run that ends in SIGNOFF FAIL or ERROR exits non-zero; PARTIAL and OPEN exit 0
signoff_run() {
    local config=$1
    shift
    signoff run "$config" "$@"
}

step "macro models"
bash tests/models/run.sh

step "unit benches"
for bench in cq_pipe slice top_core top_io; do
    bash tests/units/$bench/run.sh
done

step "top-level bench with the slice checkers bound in (gate closing, bank reads)"
bash tb/run_watched.sh "$out/tb_watched"

step "four-state reset simulation"
bash scripts/reset_sim.sh

step "signoff function checks, slice in place"
signoff_run signoff/eqm_slice.toml --only lock,design,bench,coverage,mutants --out $out/slice-function

step "signoff function checks, top"
signoff_run signoff/eqm_top.toml --only lock,design,bench,coverage,mutants --out $out/top-function

step "slice flow through global placement, with its gate and the floorplan targets"
make ci-place

step "early sign-off of the placed slice"
signoff_run signoff/eqm_slice.toml --early build/flow/eqm_slice/results/asap7/eqm_slice/base/3_place.odb \
    --out $out/slice-early

step "top synthesis against the placed slice, and its early sign-off"
make ci-top-synth
signoff_run signoff/eqm_top.toml --early build/flow/eqm_top/results/asap7/eqm_top/base/1_2_yosys.v \
    --out $out/top-early

echo
echo "CI: every step passed"

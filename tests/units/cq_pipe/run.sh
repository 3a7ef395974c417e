#!/bin/sh
# Builds and runs the unit bench of eqm_cq_pipe
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/units/cq_pipe/bench"
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 4 --Mdir "$build" --top-module cq_pipe_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  rtl/eqm_pkg.sv macros/models/fakeregfile_128x64.v rtl/eqm_rf128x64_ram.sv \
  rtl/eqm_cq_step.sv "${CQ_PIPE_RTL:-rtl/eqm_cq_pipe.sv}" tests/units/cq_pipe/cq_pipe_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vcq_pipe_tb" "$@" | tee "$build/run.log"
grep "^BENCH" "$build/run.log" | tail -1 | grep -q "^BENCH PASS$"

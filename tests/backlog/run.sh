#!/bin/bash
# Builds and runs the backlog testbench: run.sh LANES BUILD_DIR [RTL_DIR]
# RTL_DIR (rtl/ by default) takes the design from another folder, such as a copy with another scheduler.
set -u
cd "$(dirname "$0")/../.."
lanes=${1:-3}
build=${2:-build/backlog_lanes$lanes}
rtl=${3:-rtl}
mkdir -p "$build"

design=("$rtl/tess_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/tess_pkg.sv$') sim/*.sv)
bench=(tb/tess_tb_pkg.sv tb/tess_tb_ring.sv tests/backlog/backlog_tb.sv)

echo "building the backlog testbench with LANES = $lanes from $rtl"
if ! verilator --binary --timing --assert -Wno-fatal -j 2 --top-module backlog_tb -Mdir "$build/obj" -o backlog_tb \
    +define+BACKLOG_LANES=$lanes +define+TESS_TB_LANES=$lanes "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -n 20
  echo "BACKLOG FAIL: build failed, log in $build/build.log"
  exit 1
fi

"$build/obj/backlog_tb" > "$build/run.log" 2>&1
status=$?
grep -E '^backlog_tb|^east port|^FIGURE|^cycles with|^vertices checked|^BACKLOG|Assertion|%Error' "$build/run.log" | head -n 30
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BACKLOG PASS" ]; then
  echo "backlog: LANES = $lanes failed, exit status $status, log in $build/run.log"
  exit 1
fi

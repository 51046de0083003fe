#!/bin/bash
# Builds the testbench once and runs each line of tb/runs.txt, in build/bench or the folder given.
# With --lanes N the design and the testbench are built with LANES = N, in build/bench_lanesN by default.
set -u
cd "$(dirname "$0")/.."

lanes=
if [ "${1:-}" = "--lanes" ]; then
  lanes=${2:-}
  shift 2
  case "$lanes" in
    1|2|3|4) ;;
    *) echo "--lanes takes 1 to 4, not '$lanes'"; exit 1 ;;
  esac
fi

defines=()
if [ -n "$lanes" ]; then
  defines=(+define+TESS_TB_LANES=$lanes)
  build=${1:-build/bench_lanes$lanes}
else
  build=${1:-build/bench}
fi
period_ns=0.689655
mkdir -p "$build/logs"
runs=$(grep -c . tb/runs.txt)

design=(rtl/tess_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tess_pkg.sv$') sim/*.sv)
bench=(tb/tess_tb_pkg.sv tb/tess_tb_ring.sv tb/tess_tb.sv)

echo "building the testbench${lanes:+ with LANES = $lanes}"
if ! verilator --binary --timing -Wno-fatal -j 2 --top-module tess_tb -Mdir "$build/obj" \
    -o tess_tb "${defines[@]}" "${design[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1; then
  grep '%Error' "$build/logs/build.log" | head -n 20
  echo "build failed, log in $build/logs/build.log"
  echo "0 passed, $runs failed"
  exit 1
fi

# a run passes only on exit status 0, no BENCH FAIL and BENCH PASS as its last line before the
# simulator's own closing lines, which begin with a dash
passed=0
failed=0
while read -r plusargs; do
  if [ -z "$plusargs" ]; then
    continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  "$build/obj/tess_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  seconds=$((milliseconds / 1000)).$(((milliseconds % 1000) / 100))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  summary=$(grep -E '^FIGURE|^vertices checked|vertices_per_lane_cycle' "$log" | tr '\n' ';')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-28s %6s s  %s\n' "$name" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL' "$log")
    printf 'FAIL  %-28s %6s s  %s\n' "$name" "$seconds" "${reason:-exit status $status, last line: $last}"
  fi
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

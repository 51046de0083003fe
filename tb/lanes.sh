#!/bin/bash
# Runs the testbench at each lane count given and compares its failing runs with tb/lanes_misses.txt
# (or the file in LANES_MISSES).
set -u
cd "$(dirname "$0")/.."
build=$1
shift
mkdir -p "$build"
status=0
for lanes in "$@"; do
  log="$build/bench_lanes$lanes.txt"
  bash tb/run.sh --lanes "$lanes" "$build/bench_lanes$lanes" > "$log" 2>&1
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "LANES = $lanes: no summary line, log in $log"
    status=1
    continue
  fi
  failed=$(awk '$1 == "FAIL" { print $2 }' "$log" | sort)
  listed=$(awk -v lanes="$lanes" '$1 == lanes { print $2 }' "${LANES_MISSES:-tb/lanes_misses.txt}" | sort)
  echo "LANES = $lanes: $(tail -n 1 "$log")"
  if [ "$failed" != "$listed" ]; then
    echo "LANES = $lanes: failing runs [${failed//$'\n'/ }] differ from the listed misses [${listed//$'\n'/ }]"
    status=1
  elif [ -n "$failed" ]; then
    echo "LANES = $lanes: listed misses, still failing: ${failed//$'\n'/ }"
  fi
done
exit $status

#!/usr/bin/env bash
# usage: run.sh [VECTORS [SEED]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane
build=${BUILD:-$root/build/lane}
count=${1:-20000}
seed=${2:-1}
mkdir -p "$build"

sources="$root/sim/ICGx1_ASAP7_75t_L.sv $root/rtl/tess_pkg.sv $root/rtl/tess_clock_gate.sv
  $root/rtl/tess_lane_divider_stage.sv $root/rtl/tess_lane.sv"

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

for lanes in 1 2 3 4; do
  records=$(( lanes == 1 ? 1 : (lanes == 4 ? 3 : 2) ))

  # slots of one lane from the reference model, random curves and curves at the limits
  python3 "$root/model/tess_model.py" lane-vectors "$count" "$seed" "$lanes" > "$build/curves$lanes.txt"
  result $? "model vectors, $lanes lanes"
  python3 "$here/field_vectors.py" "$count" "$seed" "$lanes" > "$build/fields$lanes.txt"
  result $? "limit vectors, $lanes lanes"

  # one vertex flipped by one bit, which the bench must reject
  awk 'NR == 100 { $3 = substr($3, 1, 15) (substr($3, 16, 1) == "0" ? "1" : "0") } { print }' \
    "$build/curves$lanes.txt" > "$build/broken$lanes.txt"

  binary=$build/lanes$lanes/tess_lane_tb
  verilator --binary --timing --assert -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT -I"$root/rtl" \
    -GLANES=$lanes -GRECORDS=$records $sources "$here/tess_lane_tb.sv" --top-module tess_lane_tb \
    -Mdir "$build/lanes$lanes" -o tess_lane_tb > "$build/lanes$lanes.log" 2>&1
  status=$?
  result $status "build with $lanes lanes, $records records"
  if [ $status -ne 0 ]; then
    tail -n 20 "$build/lanes$lanes.log"
    continue
  fi

  for vectors in curves fields; do
    for run in "+gap=0" "+gap=40" "+gap=20 +reset_at=$((count / 2))" "+gap=20 +force_gate=1"; do
      name="$lanes lanes, $vectors, ${run//+/}"
      log=$build/run.log
      "$binary" +vectors="$build/$vectors$lanes.txt" $run +verilator+seed+$seed > "$log" 2>&1
      status=$?
      grep -q "^PASS lane" "$log" || status=1
      result $status "$name: $(grep -m 1 -E '^(PASS|FAIL) lane' "$log")"
      [ $status -eq 0 ] || grep -m 5 ERROR "$log"
    done
  done

  "$binary" +vectors="$build/broken$lanes.txt" > "$build/broken.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL lane: 1 errors" "$build/broken.log"; then
    result 0 "$lanes lanes, broken vector rejected"
  else
    result 1 "$lanes lanes, broken vector not rejected"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

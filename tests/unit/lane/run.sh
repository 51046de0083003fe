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
  $root/rtl/tess_lane_recoder.sv $root/rtl/tess_lane_carry_save.sv $root/rtl/tess_lane_product.sv
  $root/rtl/tess_lane_square.sv $root/rtl/tess_lane_divider_stage.sv $root/rtl/tess_lane.sv"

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

# vectors from the reference model, and entries with every field at its limits
python3 "$root/model/tess_model.py" lane-vectors "$count" "$seed" > "$build/curves.txt"
result $? "model vectors"
python3 "$here/field_vectors.py" "$count" "$seed" > "$build/fields.txt"
result $? "field vectors"

# one vertex flipped by one bit, which the bench must reject
awk 'NR == 100 { $3 = substr($3, 1, 15) (substr($3, 16, 1) == "0" ? "1" : "0") } { print }' \
  "$build/curves.txt" > "$build/broken.txt"

for records in 1 2 3; do
  binary=$build/records$records/tess_lane_tb
  verilator --binary --timing --assert -j 2 -Wall -Wno-UNUSEDPARAM -Wno-BLKSEQ -I"$root/rtl" \
    -GRECORDS=$records $sources "$here/tess_lane_tb.sv" --top-module tess_lane_tb \
    -Mdir "$build/records$records" -o tess_lane_tb > "$build/records$records.log" 2>&1
  status=$?
  result $status "build with $records records"
  if [ $status -ne 0 ]; then
    tail -n 20 "$build/records$records.log"
    continue
  fi

  for vectors in curves fields; do
    for run in "+gap=0" "+gap=40" "+gap=20 +reset_at=$((count / 2))" "+gap=20 +force_gate=1"; do
      name="$records records, $vectors, ${run//+/}"
      log=$build/run.log
      "$binary" +vectors="$build/$vectors.txt" $run +verilator+seed+$seed > "$log" 2>&1
      status=$?
      grep -q "^PASS lane" "$log" || status=1
      result $status "$name: $(grep -m 1 -E '^(PASS|FAIL) lane' "$log")"
      [ $status -eq 0 ] || grep -m 5 ERROR "$log"
    done
  done

  "$binary" +vectors="$build/broken.txt" > "$build/broken.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL lane: 1 errors" "$build/broken.log"; then
    result 0 "$records records, broken vector rejected"
  else
    result 1 "$records records, broken vector not rejected"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

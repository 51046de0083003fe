#!/bin/bash
# Runs the reset tests (core_reset, ring_reset, both_reset) at seeds 1 to SEEDS on the testbench that
# tb/run.sh --lanes N built in BUILD, and passes only if every run passes as tb/run.sh judges a run.
# Usage: tb/seeds.sh BUILD LANES SEEDS
set -u
cd "$(dirname "$0")/.."
build=${1:?build folder}
lanes=${2:?lane count}
seeds=${3:?seed count}
binary=$build/obj/tess_tb
if [ ! -x "$binary" ]; then
  echo "no testbench built at $binary (tb/run.sh --lanes $lanes $build builds it)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build/seeds"
passed=0
failed=0
for test in core_reset ring_reset both_reset; do
  for seed in $(seq 1 "$seeds"); do
    log="$build/seeds/$test,seed=$seed.log"
    "$binary" +test=$test +seed=$seed +period_ns=0.689655 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    queued=$(grep -oE '[0-9]+ curves still queued' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      printf 'pass  LANES=%s %-12s seed %-3s %s\n' "$lanes" "$test" "$seed" "$queued"
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 'BENCH FAIL' "$log")
      printf 'FAIL  LANES=%s %-12s seed %-3s %s\n' "$lanes" "$test" "$seed" "${reason:-exit status $status, last line: $last}"
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

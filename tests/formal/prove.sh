#!/bin/bash
# prove.sh FOLDER LANE JOBS SECONDS PART...: writes one proof job a part into FOLDER, runs them
# JOBS at a time, with k-induction over DEPTH steps (3 unless set), and prints PASS, FAIL (a counterexample) or OPEN (anything else: a time-out, an
# error, no verdict) for each. Exits 0 only when every part passed.
set -u
folder=$1
lane=$2
jobs=$3
seconds=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$folder"
for part in "$@"; do
  sed -e "s|@PART@|$part|" -e "s|@DEPTH@|${DEPTH:-3}|" -e "s|@ROOT@|$root|g" -e "s|@HERE@|$here|g" \
      -e "s|@LANE_PATH@|$lane|" -e "s|@LANE@|$(basename "$lane")|" \
      "$here/lane_gate.sby.in" > "$folder/part$part.sby"
done
printf '%s\n' "$@" | xargs -P "$jobs" -I{} sh -c \
  "cd '$folder' && timeout $seconds sby -f part{}.sby > part{}.log 2>&1"
status=0
passed=0
for part in "$@"; do
  verdict=$(grep -o 'DONE (.*)' "$folder/part$part.log" | tail -n 1)
  case "$verdict" in
    "DONE (PASS, rc=0)") echo "PASS  part $part"; passed=$((passed + 1)) ;;
    "DONE (FAIL, rc=2)")
      echo "FAIL  part $part: $(grep -m1 -o 'Assert failed.*' "$folder/part$part.log")"; status=1 ;;
    *) echo "OPEN  part $part: ${verdict:-no verdict (time-out or error)}, log in $folder/part$part.log"; status=1 ;;
  esac
done
echo "$passed of $# parts proved"
exit $status

#!/bin/bash
# usage: faults.sh ROOT OUTPUT [NAME_PATTERN]
root=$1
output=$2
pattern=${3:-.}
here=$root/tests/unit/ring
missed=0
total=0

while IFS='|' read -r name test file expression; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  [[ "$name" =~ $pattern ]] || continue
  total=$((total + 1))
  work=$output/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  perl -0pi -e "$expression" "$work/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
    echo "ERROR $name: the substitution matched nothing in $file"
    missed=$((missed + 1))
    continue
  fi
  mkdir -p "$work/build"
  cp "$root/build/ring/itol.txt" "$work/build/" 2>/dev/null
  touch "$work/build/itol.txt"
  if make -s -C "$here" RTL="$work/rtl" BUILD="$work/build" "$test" > "$work/run.log" 2>&1; then
    echo "MISSED $name: $test passes"
    missed=$((missed + 1))
  elif grep -q "^FAIL $test" "$work/run.log"; then
    echo "caught $name: $(grep -m 1 -E '^(ERROR|FAIL)' "$work/run.log")"
  else
    echo "ERROR $name: $test did not run, see $work/run.log"
    missed=$((missed + 1))
  fi
done < "$here/faults.txt"

echo "$((total - missed)) of $total faults caught"
[ "$missed" -eq 0 ]

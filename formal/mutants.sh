#!/bin/bash
set -u

out=${1:-build/model}/mutants
mkdir -p "$out"
failures=0
number=0

while IFS='|' read -r model expected edit; do
  case "$model" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  name=$out/${model}_$number
  sed -e "$edit" "formal/$model.m" > "$name.m"
  if cmp -s "formal/$model.m" "$name.m"; then
    echo "mutant $number ($model): edit matches nothing"
    failures=$((failures + 1))
    continue
  fi

  # One thread keeps the first error found the same from run to run.
  rumur --quiet --threads 1 --deadlock-detection stuck --output "$name.c" "$name.m"
  cc -O2 -mcx16 -o "$name" "$name.c" -lpthread
  timeout 1200 "$name" > "$name.log" 2>&1
  status=$?

  if [ "$status" -eq 0 ]; then
    echo "mutant $number ($model): passed, expected \"$expected\""
    failures=$((failures + 1))
  elif [ "$status" -eq 124 ]; then
    echo "mutant $number ($model): timed out"
    failures=$((failures + 1))
  elif grep -q "$expected" "$name.log"; then
    echo "mutant $number ($model): failed as expected, \"$expected\""
  else
    echo "mutant $number ($model): failed with another error"
    grep -m 1 -A 2 "error trace for" "$name.log"
    failures=$((failures + 1))
  fi
done < formal/mutants.txt

echo "$((number - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]

#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
limit=300
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "formal: $tool not found (Debian packages rumur, gcc, coreutils)" >&2
    exit 1
  fi
done

passed=0
failed=0
for model in messages pipeline; do
  log=$out/$model.log
  rm -f "$log" "$out/$model" "$out/$model.c"

  # build the verifier
  if ! rumur --threads 2 --colour off "$root/formal/$model.m" --output "$out/$model.c"; then
    echo "$model: FAIL (rumur could not translate the model)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -std=c11 -O2 -mcx16 "$out/$model.c" -o "$out/$model" -lpthread; then
    echo "$model: FAIL (verifier did not compile)"
    failed=$((failed + 1))
    continue
  fi

  # run it against the time limit
  start=$SECONDS
  timeout $limit "$out/$model" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ $status -eq 124 ]; then
    echo "$model: FAIL (no result within $limit s, see $log)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    echo "$model: FAIL (exit $status, see $log)"
    grep -E "failed|error|Deadlock" "$log" | head -n 3
    failed=$((failed + 1))
  else
    echo "$model: PASS ($states states in $seconds s)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

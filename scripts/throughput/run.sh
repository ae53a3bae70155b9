#!/bin/bash
# Usage: scripts/throughput/run.sh [BUILD_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/throughput}
mkdir -p "$out"
sources=$(ls "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv)
models="$root/tb/fakeram_256x128.v $root/tb/fakeram_256x64.v"
status=0
printf '%-6s %-9s %s\n' depth spread headers_per_cycle | tee "$out/summary.txt"
for depth in 12 16 24; do
  for spread in 0 1; do
    name=d${depth}_s${spread}
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module throughput_tb -GDEPTH=$depth -GSPREAD=$spread \
      --Mdir "$out/$name" -o sim $models $sources "$root/scripts/throughput/throughput_tb.sv" \
      > "$out/$name.build.log" 2>&1
    "$out/$name/sim" > "$out/$name.log" 2>&1 || true
    line=$(grep -E '^depth .* headers_per_cycle' "$out/$name.log" || true)
    if [ -z "$line" ]; then
      echo "no result for depth $depth spread $spread (see $out/$name.log)"
      status=1
      continue
    fi
    rate=$(echo "$line" | awk '{print $6}')
    wrong=$(echo "$line" | awk '{print $8}')
    printf '%-6s %-9s %s\n' "$depth" "$(echo "$line" | awk '{print $4}')" "$rate" | tee -a "$out/summary.txt"
    if [ "$wrong" != "0" ]; then
      echo "depth $depth: $wrong verdicts other than new or duplicate"
      status=1
    fi
    if [ "$spread" = 0 ] && awk -v r="$rate" 'BEGIN { exit !(r < 1.0) }'; then
      echo "depth $depth: workload below one header a cycle"
      status=1
    fi
  done
done
exit $status

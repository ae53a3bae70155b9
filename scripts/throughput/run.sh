#!/bin/bash
# Usage: scripts/throughput/run.sh [BUILD_DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/throughput}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
sources="$root/tb/fakeram_256x128.v $root/tb/fakeram_256x64.v $(ls "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv)"

# BUILD AND RUN
run_one() {
  local depth=$1 spread=$2
  local name=d${depth}_s${spread}
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module throughput_tb -GDEPTH=$depth -GSPREAD=$spread \
      --Mdir "$out/$name" -o sim $kit_models $sources "$root/scripts/throughput/throughput_tb.sv" \
      > "$out/$name.build.log" 2>&1; then
    echo "depth $depth spread $spread build failed" > "$out/$name.log"
    return
  fi
  timeout 600 "$out/$name/sim" > "$out/$name.log" 2>&1
}

for depth in 12 16 24; do
  for spread in 0 1; do
    run_one $depth $spread &
  done
  wait
done

# SUMMARY
status=0
printf '%-6s %-9s %s\n' depth spread headers_per_cycle | tee "$out/summary.txt"
for depth in 12 16 24; do
  for spread in 0 1; do
    log=$out/d${depth}_s${spread}.log
    line=$(grep -E '^depth .* headers_per_cycle' "$log" || true)
    if [ -z "$line" ]; then
      echo "no result for depth $depth spread $spread:"
      tail -5 "$log"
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

#!/bin/bash
# Usage: scripts/bench_misses/run.sh [BUILD_DIR]
# Bench runs that the design is known to fail, kept out of the sign-off
# list. Each must end in BENCH PASS once the design is mended; until then
# this script fails and prints the run's errors.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/bench_misses}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
sources="$root/tb/fakeram_256x128.v $root/tb/fakeram_256x64.v $(ls "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv) $(ls "$root"/model/*.sv) $root/tb/rdv_tb.sv"

# BUILD
# Split functions and -O1 keep the C++ build to a few minutes.
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rdv_tb \
    --output-groups 2 --output-split-cfuncs 1000 -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$out/obj" -o sim $kit_models $sources > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "BENCH MISSES FAIL: the bench did not build"
  exit 1
fi

# RUNS
status=0
for test in bist_offer; do
  (cd "$root" && timeout 300 "$out/obj/sim" +test=$test +period_ns=1.0) > "$out/$test.log" 2>&1
  if grep -q '^BENCH PASS' "$out/$test.log"; then
    echo "$test: BENCH PASS"
  else
    echo "$test: still failing"
    grep -m 5 -e "^ERROR" -e "^BENCH" "$out/$test.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "BENCH MISSES PASS" || echo "BENCH MISSES FAIL: listed misses remain"
exit $status

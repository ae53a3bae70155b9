#!/bin/bash
# Usage: scripts/reset_x/run.sh [NETLIST.v CELLS.v ...]
# With no argument the RTL is simulated; otherwise the given files replace it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reset_x
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
if [ $# -eq 0 ]; then
  sources="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(ls "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv)"
else
  sources="$*"
fi
iverilog -g2012 -o "$out/sim" -s reset_x_tb \
  "$root/tb/fakeram_256x128.v" "$root/tb/fakeram_256x64.v" $sources \
  "$root/scripts/reset_x/reset_x_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "RESET X FAIL: build"; exit 1; }
timeout 600 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^RESET X PASS' "$out/sim.log"

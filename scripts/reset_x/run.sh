#!/bin/bash
# Usage: scripts/reset_x/run.sh [NETLIST.v ...]
# With no argument the RTL is simulated. Otherwise the given netlists (the
# top's and the partition's) replace it, with the kit's cell models for every
# Vt flavour. RESET_X_OUT names the output folder, build/reset_x by default.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_X_OUT:-$root/build/reset_x}
mkdir -p "$out"

fail() {
  [ -z "$1" ] || echo "$1"
  echo "RESET X FAIL: $2"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "missing tool $tool" tool
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set" "cell models"

# SOURCES
if [ $# -eq 0 ]; then
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  sources=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
           "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv)
else
  for netlist in "$@"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist" netlist
  done
  bash "$root/scripts/scan_flush/cell_models.sh" "$out/cells.v" || fail "cannot write the cell models" "cell models"
  sources=("$out/cells.v" "$@")
fi

# BUILD AND RUN
# Seen to fail on the placed netlists with the partition's rst_n buffer input
# left open: 537 cycles with unknown control outputs and no verdict.
iverilog -g2012 -o "$out/sim" -s reset_x_tb \
  "$root/tb/fakeram_256x128.v" "$root/tb/fakeram_256x64.v" "${sources[@]}" \
  "$root/scripts/reset_x/reset_x_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "" build; }
timeout 1200 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "vvp exit status $status" simulation
grep -q '^RESET X PASS' "$out/sim.log" || { grep -q '^RESET X FAIL' "$out/sim.log" || fail "" "no result line"; exit 1; }

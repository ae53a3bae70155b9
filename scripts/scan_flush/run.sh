#!/bin/bash
# Usage: scripts/scan_flush/run.sh PART_NETLIST TOP_NETLIST [OUT_DIR]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

fail() {
  echo "$1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 PART_NETLIST TOP_NETLIST [OUT_DIR]"
part=$1
top=$2
out=${3:-$root/build/netsim/scan_flush}
for netlist in "$part" "$top"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out/chains.txt"
bash "$here/cell_models.sh" "$out/cells.v" || fail "cannot write the cell models"

# CHAINS IN THE NETLISTS
(
  echo "level part"
  python3 "$here/chains.py" trace "$part" rdv_part || exit 1
  echo "level top"
  python3 "$here/chains.py" trace "$part" "$top" rdv_top || exit 1
) > "$out/chains.txt" || { cat "$out/chains.txt"; fail "cannot trace the chains"; }

# The window is half as long again as the longest traced chain, so that a
# chain that came out somewhat longer in simulation is still measured.
longest=$(awk '$1 == "chain" && $5 == "length" && $6 > max { max = $6 } END { print max + 0 }' "$out/chains.txt")
limit=$((longest + longest / 2 + 64))

# SHIFT
# Icarus, four-state: a flop left unknown by the flush spoils the pattern.
for level in part top; do
  level_start=$SECONDS
  if [ $level = part ]; then
    sources=("$root/tb/fakeram_256x128.v" "$part")
    define=()
  else
    sources=("$root/tb/fakeram_256x128.v" "$root/tb/fakeram_256x64.v" "$part" "$top")
    define=(-DTOP)
  fi
  iverilog -g2012 "${define[@]}" -o "$out/$level.vvp" -s scan_flush_tb -Pscan_flush_tb.LIMIT=$limit \
    "$out/cells.v" "${sources[@]}" "$here/scan_flush_tb.sv" > "$out/build_$level.log" 2>&1 \
    || { tail -20 "$out/build_$level.log"; fail "cannot build the $level simulation"; }
  timeout 3600 vvp -n "$out/$level.vvp" > "$out/sim_$level.log" 2>&1
  status=$?
  [ $status -eq 0 ] || echo "$level simulation: vvp exit status $status"
  echo "$level: $(grep -c '^flush .* chain' "$out/sim_$level.log") chains shifted, window $limit, $((SECONDS - level_start)) s"
done

# TABLE
# Seen to fail on the placed partition's netlist with one flop's SI moved to
# another flop's QN (the chain forks in the netlist and shifts 482 of 522
# flops), with one flop's SE tied low (no marker arrives), and on the top's
# final netlist with the scan-out gates' second input moved off scan_mode
# (chains 0 to 3 are open at their gates).
echo "run time $((SECONDS - start)) s"
cat "$out/sim_part.log" "$out/sim_top.log" > "$out/sim.log"
python3 "$here/chains.py" report "$out/chains.txt" "$out/sim.log" | tee "$out/report.txt"
status=${PIPESTATUS[0]}
tail -1 "$out/report.txt" | grep -q '^SCAN FLUSH PASS$' && [ $status -eq 0 ]

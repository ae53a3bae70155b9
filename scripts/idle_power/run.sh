#!/bin/bash
# Usage: scripts/idle_power/run.sh OUT PART_NETLIST TOP_NETLIST PART_SLOW_SPEF PART_FAST_SPEF TOP_SLOW_SPEF TOP_FAST_SPEF
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/idle_power
cd "$root"

if [ $# -ne 7 ]; then
  sed -n 2p "$0"
  echo "IDLE POWER FAIL: expected 7 arguments, got $#"
  exit 1
fi
out=$1
part_netlist=$2
top_netlist=$3
declare -A spef=([part_slow]=$4 [part_fast]=$5 [top_slow]=$6 [top_fast]=$7)
# A top netlist that has not been written yet fails here.
for file in "$part_netlist" "$top_netlist" "${spef[@]}"; do
  if [ ! -s "$file" ]; then
    echo "IDLE POWER FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$out"

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

# NETLISTS
# Fill and tap cells carry no logic and no power, so they are dropped.
for level in part top; do
  source_netlist=${level}_netlist
  grep -Ev '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "${!source_netlist}" > "$out/gates_$level.v"
done
part_netlist=$out/gates_part.v
top_netlist=$out/gates_top.v

# CELL MODELS
# Zero-delay models from the SS Liberty. The kit's own Verilog models need
# the timing checks' delayed signals, which the simulator leaves undriven.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for flavour in LVT RVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    liberty+=("$lib_dir/asap7sc7p5t_$group")
  done
done
python3 "$here/cell_models.py" --liberty "${liberty[@]}" --netlist "$part_netlist" "$top_netlist" \
  --external fakeram_256x128 fakeram_256x64 rdv_part --out "$out/cells.v" || fail "cell models"

# BUILD
# The testbench runs unchanged with the netlists in place of the RTL. The
# dump module stands beside it as a second top.
# The bench's main process is one very large function, which takes more
# than half an hour to compile at -O1 and a few minutes at -O0.
rm -rf "$out/sim"
/usr/bin/time -f "build: %e s wall, %M kB peak" -o "$out/build.time" \
  verilator --binary --timing -j 3 --trace --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/sim" --prefix Vgates -o rdv_gates \
    tb/fakeram_256x128.v tb/fakeram_256x64.v "$out/cells.v" "$part_netlist" "$top_netlist" \
    model/rdv_model_pkg.sv tb/rdv_tb.sv "$here/power_dump.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "simulation build"; }
cat "$out/build.time"

# RUNS
# A first run finds the test's own window, a second dumps from its start.
# The virus window is the workload's steady stream, and the idle window
# starts 50 cycles after the sweep that follows reset.
bench_passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$1"
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}

declare -A window_from window_to
for test in workload idle; do
  case $test in
    workload) start=virus_start_ns; end=virus_end_ns ;;
    idle) start=idle_start_ns; end=idle_end_ns ;;
  esac
  timeout 1800 "$out/sim/rdv_gates" +verilator+quiet +test=$test +period_ns=1.0 > "$out/$test.log" 2>&1
  bench_passed "$out/$test.log" || { tail -5 "$out/$test.log"; fail "$test run on the netlists"; }
  from=$(figure "$out/$test.log" $start) || fail "$test printed no $start"
  to=$(figure "$out/$test.log" $end) || fail "$test printed no $end"
  window_from[$test]=$from
  window_to[$test]=$to
  echo "$test: BENCH PASS, window $from to $to ns"

  timeout 1800 "$out/sim/rdv_gates" +verilator+quiet +test=$test +period_ns=1.0 \
    +dump_file="$out/$test.full.vcd" +dump_from_ns=$from > "$out/$test.dump.log" 2>&1
  bench_passed "$out/$test.dump.log" || { tail -5 "$out/$test.dump.log"; fail "$test dump run"; }
  cmp -s <(grep ^FIGURE "$out/$test.log") <(grep ^FIGURE "$out/$test.dump.log") || fail "$test dump run differs from the first"

  # Cut at the window's end; the dump is in ps.
  awk -v from="$from" -v to="$to" '
    BEGIN { from_ps = int(from * 1000 + 0.5); to_ps = int(to * 1000 + 0.5) }
    /^#[0-9]+$/ {
      time = substr($0, 2) + 0
      if (!started) { started = 1; if (time != from_ps) { print "first time " time " ps, not " from_ps > "/dev/stderr"; exit 2 } }
      if (time >= to_ps) { print "#" to_ps; ended = 1; exit 0 }
    }
    { print }
    END { if (!ended) { print "dump ends before " to_ps " ps" > "/dev/stderr"; exit 3 } }
  ' "$out/$test.full.vcd" > "$out/$test.vcd" || fail "cutting the $test dump"
  rm -f "$out/$test.full.vcd"
done

# POWER
for corner in slow fast; do
  for test in workload idle; do
    CORNER=$corner PART_NETLIST=$part_netlist TOP_NETLIST=$top_netlist \
    PART_SPEF=${spef[part_$corner]} TOP_SPEF=${spef[top_$corner]} VCD=$out/$test.vcd \
      timeout 3600 sta -no_init -no_splash -exit "$here/power.tcl" > "$out/power_${test}_$corner.log" 2>&1 \
      || { tail -20 "$out/power_${test}_$corner.log"; fail "power of $test at $corner"; }
  done
done

# SUMMARY
python3 "$here/summary.py" --out "$out" \
  --window workload "${window_from[workload]}" "${window_to[workload]}" \
  --window idle "${window_from[idle]}" "${window_to[idle]}"

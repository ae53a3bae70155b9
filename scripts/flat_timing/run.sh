#!/bin/bash
# Usage: scripts/flat_timing/run.sh OUT_DIR PART_NETLIST PART_SPEF_DIR TOP_NETLIST TOP_SPEF_DIR
# Each SPEF folder holds SS.spef and FF.spef. CLOCKS=ideal times a design
# that has no clock tree yet, and its verdict is then FAIL.
# Seen to fail on a bad input: with the top's SPEF given for the partition,
# every session reported pins not found and unannotated drivers, and none
# was timed.
set -uo pipefail
cd "$(dirname "$0")/../.."
if [ $# -ne 5 ]; then
  sed -n 2,4p "$0"
  echo "FLAT TIMING FAIL: five arguments needed"
  exit 1
fi
out=$1
clocks=${CLOCKS:-propagated}
mkdir -p "$out/liberty" "$out/reports" "$out/logs"
rm -f "$out"/reports/* "$out"/logs/*

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

# INPUTS
for file in "$2" "$4" "$3/SS.spef" "$3/FF.spef" "$5/SS.spef" "$5/FF.spef"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
command -v sta > /dev/null || fail "sta is not on PATH"

# LIBERTY
scripts/flat_timing/liberty.sh "$out/liberty" || fail "the clock gates' Liberty could not be mended"

# SESSIONS
# One sta session for each mode and corner, three at a time.
session() {
  mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_REPORTS=$out/reports FLAT_LIBERTY=$out/liberty \
  FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist \
  FLAT_PART_SPEF=$part_spef/$corner.spef FLAT_TOP_SPEF=$top_spef/$corner.spef \
    timeout --foreground 1800 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing/flat.tcl > "$out/logs/${mode}_$corner.log" 2>&1
  echo $? > "$out/logs/${mode}_$corner.rc"
}
export -f session
export out clocks part_netlist=$2 part_spef=$3 top_netlist=$4 top_spef=$5
printf '%s\n' "func SS" "func FF" "shift SS" "shift FF" "bist SS" "bist FF" | xargs -P 3 -L 1 bash -c 'session $0 $1'

# SUMMARY
problems=()
[ "$clocks" = propagated ] || problems+=("clocks are ideal, so this is no sign-off figure")
printf '\n%-6s %-6s %10s %10s %10s %10s %12s %12s %12s %12s\n' Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" \
  "Into setup" "Out setup" "Into hold" "Out hold"
for mode in func shift bist; do
  for corner in SS FF; do
    name=${mode}_$corner
    summary=$out/reports/$name.summary
    rc=$(cat "$out/logs/$name.rc" 2>/dev/null || echo none)
    if [ "$rc" != 0 ] || [ ! -s "$summary" ]; then
      problems+=("$name: sta ended with $rc, see $out/logs/$name.log")
      printf '%-6s %-6s %10s\n' $mode $corner "no result"
      continue
    fi
    while read -r line; do
      problems+=("$name: $line")
    done < <(awk '/^(Warning|Error) [0-9]+:/ { id = $1 " " $2; if (!(id in count)) first[id] = $0; count[id]++ }
                  END { for (id in count) print count[id] " times " id " first: " substr(first[id], length(id) + 2) }' "$out/logs/$name.log")
    while read -r line; do
      problems+=("$name: ${line#problem }")
    done < <(grep '^problem ' "$summary")
    if ! grep -q '^setup_wns ' "$summary"; then
      printf '%-6s %-6s %10s\n' $mode $corner "not timed"
      continue
    fi
    values=()
    for key in setup_wns setup_tns hold_wns hold_tns into_setup out_setup into_hold out_hold; do
      value=$(awk -v key=$key '$1 == key { print $2 }' "$summary")
      values+=("${value:-none}")
      if ! [[ $value =~ ^-?[0-9]+\.[0-9]$ ]]; then
        problems+=("$name: $key is ${value:-missing}")
      elif [[ $value == -* ]] && [ "$value" != "-0.0" ]; then
        problems+=("$name: $key $value ps")
      fi
    done
    printf '%-6s %-6s %10s %10s %10s %10s %12s %12s %12s %12s\n' $mode $corner "${values[@]}"
  done
done
echo "Slack in ps. Into and out: the worst slack at the loads of the partitions' inputs (inside) and outputs (outside)."

echo
echo "Worst crossing pins at SS (setup) and FF (hold), func:"
for key in into_setup out_setup; do
  awk -v key=$key '$1 == key { printf "  %-10s %8s  %s\n", key, $2, $3 }' "$out/reports/func_SS.summary" 2>/dev/null
done
for key in into_hold out_hold; do
  awk -v key=$key '$1 == key { printf "  %-10s %8s  %s\n", key, $2, $3 }' "$out/reports/func_FF.summary" 2>/dev/null
done

if [ ${#problems[@]} -gt 0 ]; then
  echo
  printf '%s\n' "${problems[@]}" | head -40
  [ ${#problems[@]} -le 40 ] || echo "... ${#problems[@]} in all"
  fail "${#problems[@]} problems"
fi
echo "FLAT TIMING PASS"

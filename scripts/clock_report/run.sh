#!/bin/bash
# Usage: scripts/clock_report/run.sh OUT_DIR PART_NETLIST PART_SPEF_DIR TOP_NETLIST TOP_SPEF_DIR
# Each SPEF folder holds SS.spef and FF.spef.
# Seen to fail on a bad input: with the top's SPEF given for the partition,
# every session reported pins not found and unannotated drivers.
set -uo pipefail
cd "$(dirname "$0")/../.."
if [ $# -ne 5 ]; then
  sed -n 2,3p "$0"
  echo "CLOCK REPORT FAIL: five arguments needed"
  exit 1
fi
out=$1
mkdir -p "$out/reports" "$out/logs"
rm -f "$out"/reports/* "$out"/logs/*

fail() {
  echo "CLOCK REPORT FAIL: $*"
  exit 1
}

# INPUTS
for file in "$2" "$4" "$3/SS.spef" "$3/FF.spef" "$5/SS.spef" "$5/FF.spef"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
command -v sta > /dev/null || fail "sta is not on PATH"
scripts/flat_timing/liberty.sh "$out/liberty" || fail "the clock gates' Liberty could not be mended"

# SESSIONS
# The partition alone and the flat top, at each corner, three at a time.
session() {
  level=$1 corner=$2
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_REPORTS=$out/reports CLOCK_LIBERTY=$out/liberty \
  CLOCK_PART_NETLIST=$part_netlist CLOCK_TOP_NETLIST=$top_netlist \
  CLOCK_PART_SPEF=$part_spef/$corner.spef CLOCK_TOP_SPEF=$top_spef/$corner.spef \
    timeout --foreground 1800 sta -no_init -no_splash -exit -threads 1 scripts/clock_report/clock.tcl > "$out/logs/${level}_$corner.log" 2>&1
  echo $? > "$out/logs/${level}_$corner.rc"
}
export -f session
export out part_netlist=$2 part_spef=$3 top_netlist=$4 top_spef=$5
printf '%s\n' "rdv_part SS" "rdv_part FF" "rdv_top SS" "rdv_top FF" | xargs -P 3 -L 1 bash -c 'session $0 $1'

# TABLE
problems=()
for name in rdv_part_SS rdv_part_FF rdv_top_SS rdv_top_FF; do
  rc=$(cat "$out/logs/$name.rc" 2>/dev/null || echo none)
  if [ "$rc" != 0 ] || [ ! -s "$out/reports/$name.summary" ]; then
    problems+=("$name: sta ended with $rc, see $out/logs/$name.log")
    continue
  fi
  while read -r line; do
    problems+=("$name: $line")
  done < <(awk '/^(Warning|Error) [0-9]+:/ { id = $1 " " $2; if (!(id in count)) first[id] = $0; count[id]++ }
                END { for (id in count) print count[id] " times " id " first: " substr(first[id], length(id) + 2) }' "$out/logs/$name.log")
  while read -r line; do
    problems+=("$name: ${line#problem }")
  done < <(grep '^problem ' "$out/reports/$name.summary")
done

echo
awk '
  FNR == 1 { corner = FILENAME ~ /_SS\.summary$/ ? "SS" : "FF" }
  /^group / {
    match($0, /\{[^}]*\}/)
    group = substr($0, RSTART + 1, RLENGTH - 2)
    split(substr($0, RSTART + RLENGTH + 1), value, " ")
    if (!(group in count)) { order[++groups] = group; count[group] = value[1] }
    low[group, corner] = value[2]; high[group, corner] = value[4]; skew[group, corner] = value[5]
  }
  END {
    printf "%-32s %6s   %-26s   %-26s\n", "", "", "SS (ps)", "FF (ps)"
    printf "%-32s %6s   %8s %8s %8s   %8s %8s %8s\n", "Sinks", "Count", "Min", "Max", "Skew", "Min", "Max", "Skew"
    for (n = 1; n <= groups; n++) {
      group = order[n]
      printf "%-32s %6d", group, count[group]
      for (c = 1; c <= 2; c++) {
        corner = c == 1 ? "SS" : "FF"
        if ((group, corner) in low) printf "   %8s %8s %8s", low[group, corner], high[group, corner], skew[group, corner]
        else printf "   %8s %8s %8s", "-", "-", "-"
      }
      printf "\n"
    }
  }' $(ls "$out"/reports/rdv_part_SS.summary "$out"/reports/rdv_part_FF.summary "$out"/reports/rdv_top_SS.summary "$out"/reports/rdv_top_FF.summary 2>/dev/null)
echo "Insertion delay is the rising edge's arrival from the clock port, without derates. Skew is max - min over the sinks."

if [ ${#problems[@]} -gt 0 ]; then
  echo
  printf '%s\n' "${problems[@]}"
  fail "${#problems[@]} problems"
fi
echo "CLOCK REPORT PASS"

#!/bin/bash
# Usage: scripts/vt_share/run.sh LEVEL=FILE ...
# FILE is a flat netlist (.v) or a database (.odb), for example
# rdv_part=build/signoff/rdv_part/layout/final.v rdv_top=build/rdv_top/6_final.odb
# Seen to fail on a bad input: the partition's netlist with every RVT cell
# renamed to SLVT read 72.1% SLVT.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
arguments=()
for argument in "$@"; do
  level=${argument%%=*}
  file=${argument#*=}
  if [[ $file == *.odb ]]; then
    if [ ! -s "$file" ]; then
      echo "$level: $file is missing"
      echo "VT SHARE FAIL"
      exit 1
    fi
    printf 'read_db %s\nwrite_verilog %s\n' "$file" "$work/$level.v" > "$work/$level.tcl"
    openroad -no_init -no_splash -exit "$work/$level.tcl" > "$work/$level.log" 2>&1 \
      || { tail -5 "$work/$level.log"; echo "VT SHARE FAIL"; exit 1; }
    file=$work/$level.v
  fi
  arguments+=("$level=$file")
done
python3 scripts/vt_share/vt_share.py "${arguments[@]}"

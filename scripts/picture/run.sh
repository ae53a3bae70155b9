#!/bin/bash
# Usage: scripts/picture/run.sh DATABASE.odb PICTURE.png [MACRO.lef ...]
set -euo pipefail
database=$1
picture=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
echo "read_db $database" > "$work/write.tcl"
echo "write_def $work/layout.def" >> "$work/write.tcl"
openroad -no_init -no_splash -exit "$work/write.tcl" > "$work/write.log" 2>&1 || { cat "$work/write.log"; exit 1; }
lef=$FLOW_HOME/platforms/asap7/lef
$PYTHON_EXE "$(dirname "$0")/render.py" "$work/layout.def" "$picture" \
  $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $(for f in "$@"; do readlink -f "$f"; done)

#!/bin/bash
# Usage: scripts/flat_timing/liberty.sh FOLDER
# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE
# is held at 1, because the falling arc's condition then disables the
# default arc. The sequential files are copied into FOLDER without that
# condition, or every register behind a gate would go untimed in shift.
set -euo pipefail
mkdir -p "$1"
for corner in SS FF; do
  for flavour in LVT RVT SLVT; do
    source_file=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    copy=$1/$(basename "$source_file")
    sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$source_file" > "$copy"
    if [ "$(wc -l < "$source_file")" -eq "$(wc -l < "$copy")" ]; then
      echo "no clock gate condition found in $source_file"
      exit 1
    fi
  done
done

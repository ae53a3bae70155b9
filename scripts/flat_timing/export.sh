#!/bin/bash
# Usage: scripts/flat_timing/export.sh LEVEL DATABASE.odb OUT_DIR
# Writes OUT_DIR/layout/final.v and OUT_DIR/parasitics/{SS,FF}.spef in the
# layout of a sign-off output, for a level that has no sign-off run yet.
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p "$3"
EXPORT_LEVEL=$1 EXPORT_ODB=$2 EXPORT_DIR=$3 \
  openroad -no_init -no_splash -exit -threads 2 scripts/flat_timing/export.tcl > "$3/export.log" 2>&1 \
  || { tail -20 "$3/export.log"; exit 1; }
tail -1 "$3/export.log"

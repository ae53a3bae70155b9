#!/bin/bash
# Usage: cell_models.sh OUT.v
# Writes the kit's cell models for every Vt flavour into one file. The kit
# ships only the RVT models, so the LVT and SLVT copies are the same models
# under the other suffixes. Tap, fill and decap cells get empty modules.
set -euo pipefail
out=$1
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
        asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_SEQ_RVT_TT_220101.v)
for model in "${models[@]}"; do
  [ -f "$cells/$model" ] || { echo "missing cell model $cells/$model" >&2; exit 1; }
done

# The kit's UDPs are guarded by ifdef, so the copies may repeat them.
# Flop and latch outputs get 10 ps in the copies. Clock gates and buffers
# have no delay, so a flop behind more of them than its neighbour would
# otherwise take the neighbour's new value on the same edge.
{
  for flavour in R L SL; do
    for model in "${models[@]}"; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' "$cells/$model"
    done
    for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $cell $flavour
    done
  done
} > "$out.tmp"
mv "$out.tmp" "$out"

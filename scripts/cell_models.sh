#!/usr/bin/env bash
# Writes the kit's cell models for every threshold flavour into one file: cell_models.sh OUT
set -euo pipefail

out=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)

for source in "${sources[@]}"; do
  if [ ! -s "$source" ]; then
    echo "cell_models: missing $source" >&2
    exit 1
  fi
done

# The kit models RVT only. LVT and SLVT cells share its functions, so each flavour gets a
# renamed copy. The primitives are guarded by ifdef and are defined once.
mkdir -p "$(dirname "$out")"
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[@]}"
done > "$out.tmp"
mv "$out.tmp" "$out"

#!/usr/bin/env bash
# Two-state cell models for Verilator, from the kit's Liberty: liberty_models.sh OUT
# Liberty gives no function for the clock gates, so their models are written here.
set -euo pipefail

out=$1
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
commands=""
for flavour in R L SL; do
  for group in SEQ_${flavour}VT_TT_nldm_220123.lib INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
      SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz AO_${flavour}VT_TT_nldm_211120.lib.gz \
      OA_${flavour}VT_TT_nldm_211120.lib.gz; do
    lib=$lib_dir/asap7sc7p5t_$group
    if [ ! -s "$lib" ]; then
      echo "liberty_models: missing $lib" >&2
      exit 1
    fi
    commands+="read_liberty -ignore_miss_func $lib; "
  done
done

mkdir -p "$(dirname "$out")"
yosys -q -p "$commands write_verilog -noattr $out.tmp"

# Clock gates: the enable is latched while CLK is low
for flavour in R L SL; do
  for size in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do
    cat >> "$out.tmp" <<MODEL
module ICG${size}_ASAP7_75t_${flavour} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
  done
done

# Physical cells: taps, fillers and decaps have no function
for flavour in R L SL; do
  for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${flavour} (); endmodule" >> "$out.tmp"
  done
done
mv "$out.tmp" "$out"

#!/usr/bin/env bash
# Shifts a pattern through every scan chain of a stitched netlist in Verilator:
#   scan_shift.sh NETLIST CHAINS.txt OUT_DIR
set -uo pipefail

netlist=$1
chains=$2
out=$3
threads=${THREADS:-4}
mkdir -p "$out"

tclsh scripts/scan_chains.tcl "$chains" "$netlist" "$out/scan_chains.sv" || exit 1
scripts/liberty_models.sh "$out/cells.v" || exit 1

# The run is short, so the C++ is compiled without optimization, which saves most of
# the build time.
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$out/obj" -o shift \
    "$out/scan_chains.sv" "$netlist" "$out/cells.v" tb/models/fakeram_256x128.sv \
    tb/models/fakeram7_256x256.sv tb/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "scan shift: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/shift" +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep -E '^chain|SCAN SHIFT' "$out/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$out/run.log"; then
  echo "scan shift failed, see $out/run.log"
  exit 1
fi

#!/usr/bin/env bash
# Runs the testbenches in four states with poppy, from the project root.
#
#   tools/poppy_bench.sh top             every run listed in design.json
#   tools/poppy_bench.sh workload ahb    single runs of the top-level bench
#   tools/poppy_bench.sh fft             the FFT engine unit bench
#
# X on a checked output fails a run here, where the two-state build reads it as 0 or 1.
set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=0.941
out=build/tb/poppy
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t listed < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
models=(tb/models/*.sv)

status=0
for name in "${@:-top}"; do
  case "$name" in
    top) runs=("${listed[@]}") ;;
    +*) runs=("$name") ;;
    *) runs=("+test=$name") ;;
  esac
  if [ "$name" = fft ]; then
    log="$out/fft.log"
    poppy sim rtl/jilin_irx_pkg.sv rtl/fft_*.sv rtl/bank_channel.sv rtl/sram_256x128.sv rtl/clock_gate.sv \
      "${models[@]}" tb/fft_unit_tb.sv --top fft_unit_tb --timescale 1ns/1ps \
      "+cases=$(ls -d tests/cases/fft_* | xargs -n1 basename | paste -sd,)" "+period_ns=$period_ns" \
      > "$log" 2>&1 || true
    runs=()
    if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS   fft  $log"
    else
      echo "FAIL   fft  $log"
      status=1
    fi
  fi
  for args in "${runs[@]}"; do
    log="$out/run.$(echo "$args" | tr -c 'a-zA-Z0-9=_\n' '_' | sed 's/^_*//;s/_*$//').log"
    # shellcheck disable=SC2086
    poppy sim "${rtl[@]}" "${models[@]}" tb/jilin_irx_tb.sv --top jilin_irx_tb --timescale 1ns/1ps \
      $args "+period_ns=$period_ns" > "$log" 2>&1 || true
    if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS   $args  $log"
    else
      echo "FAIL   $args  $log"
      grep -m 3 '^ERROR\|BENCH FAIL\|rror' "$log" | sed 's/^/       /' || true
      status=1
    fi
  done
done
exit "$status"

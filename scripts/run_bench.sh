#!/usr/bin/env bash
# Builds the testbenches with Verilator and runs them from the project root.
#
#   scripts/run_bench.sh top                 every run listed in design.json
#   scripts/run_bench.sh workload ahb        single runs of the top-level bench
#   scripts/run_bench.sh "+test=backpressure +seed=3"
#   scripts/run_bench.sh fft                 the FFT engine unit bench
#
# Logs go to build/tb/<bench>/. The exit status is 1 if any run fails. BENCH_DESIGN,
# BENCH_SOURCE, BENCH_OUT and BENCH_PERIOD_NS run another level's copy, such as the speed
# grade's (its design file, the folder that holds its rtl/ and tb/, logs, clk period).
set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=${BENCH_PERIOD_NS:-0.941}
threads=${THREADS:-4}
out=${BENCH_OUT:-build/tb}
design=${BENCH_DESIGN:-design.json}
source=${BENCH_SOURCE:-.}
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
models=(tb/models/*.sv)

build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$out/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-ZERODLY -j "$threads" --top-module "$top" --Mdir "$out/$name/obj" -o bench "$@" \
      > "$out/$name/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/$name/build.log" || tail -5 "$out/$name/build.log"
    echo "$name: build failed, see $out/$name/build.log"
    exit 1
  fi
}

log_of() {
  if [ "$1" = fft ]; then
    echo "$out/fft/run.log"
    return
  fi
  echo "$out/$1/run.$(echo "$2" | tr -c 'a-zA-Z0-9=_\n' '_' | sed 's/^_*//;s/_*$//').log"
}

# Runs one program with its plusargs and prints the verdict, figures and CPU time
run() {
  local name=$1 program=$2 args=$3
  local log
  log=$(log_of "$name" "$args")
  # shellcheck disable=SC2086
  "$program" $args "+period_ns=$period_ns" > "$log" 2>&1 || true
  local cpu verdict
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-6s %-34s %6s s  %s\n' "$verdict" "${args:0:34}" "${cpu:-?}" "$log"
  grep '^FIGURE ' "$log" | sed 's/^/       /' || true
  if [ "$verdict" = FAIL ]; then
    grep -m 3 '^ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/       /' || true
    return 1
  fi
}

top_runs=()
fft=0
for name in "${@:-top}"; do
  case "$name" in
    top) top_runs+=("${listed[@]}") ;;
    fft) fft=1 ;;
    +*) top_runs+=("$name") ;;
    *) top_runs+=("+test=$name") ;;
  esac
done

status=0

if [ "$fft" = 1 ]; then
  build fft fft_unit_tb "$source"/rtl/jilin_irx_pkg.sv "$source"/rtl/fft_*.sv "$source"/rtl/bank_channel.sv \
    "$source"/rtl/sram_256x128.sv "$source"/rtl/clock_gate.sv "${models[@]}" "$source"/tb/fft_unit_tb.sv
  run fft "$out/fft/obj/bench" "+cases=$(ls -d tests/cases/fft_* | xargs -n1 basename | paste -sd,)" || status=1
fi

if [ "${#top_runs[@]}" -gt 0 ]; then
  build top jilin_irx_tb "${rtl[@]}" "${models[@]}" "$source"/tb/jilin_irx_tb.sv
  results=()
  for index in "${!top_runs[@]}"; do
    results[index]=$(mktemp)
    run top "$out/top/obj/bench" "${top_runs[index]}" > "${results[index]}" &
    # at most $threads runs at once
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
  done
  wait || true
  total=0
  for index in "${!top_runs[@]}"; do
    cat "${results[index]}"
    grep -q '^PASS' "${results[index]}" || status=1
    rm -f "${results[index]}"
    cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$(log_of top "${top_runs[index]}")" | tail -1)
    total=$(awk -v a="$total" -v b="${cpu:-0}" 'BEGIN { printf "%.3f", a + b }')
  done
  echo "CPU time of ${#top_runs[@]} top-level runs: $total s"
fi

exit "$status"

#!/usr/bin/env bash
# Four-state reset check on poppy: reset_sim.sh LOG FILES..
# Netlists run on the kit's cell models with their specify blocks off.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"

poppy sim "$@" tb/reset_known_tb.sv --top reset_known_tb --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-4}" > "$log" 2>&1
status=$?

grep -E '^(ERROR|watching|RESET CHECK)' "$log" | head -40
if [ "$status" -ne 0 ] || ! grep -q '^RESET CHECK PASS$' "$log"; then
  echo "reset check failed (exit $status), see $log"
  exit 1
fi

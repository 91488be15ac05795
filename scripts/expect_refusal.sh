#!/usr/bin/env bash
# Runs a check on a bad input and passes only if the check fails for the expected reason:
#   expect_refusal.sh LOG PATTERN COMMAND..
set -uo pipefail

log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"

if "$@" > "$log" 2>&1; then
  tail -20 "$log"
  echo "REFUSAL MISSING: the check passed a bad input ($*)"
  exit 1
fi
if ! grep -qE "$pattern" "$log"; then
  tail -20 "$log"
  echo "REFUSAL MISSING: the check failed without saying '$pattern', see $log"
  exit 1
fi
grep -E -m 3 "$pattern" "$log" | sed 's/^/  /'
echo "refused, as it should: $*"

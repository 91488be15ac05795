#!/usr/bin/env python3
"""Prints the period in ps of one clock of a limits file: clock_period.py LIMITS CLOCK"""
import sys
import tomllib

limits_file, clock = sys.argv[1], sys.argv[2]
with open(limits_file, "rb") as handle:
    limits = tomllib.load(handle)
periods = [entry["period_ns"] for entry in limits.get("timing", {}).get("clock", [])
           if entry.get("name") == clock and "period_ns" in entry]
if len(periods) != 1:
    sys.exit(f"clock_period: {limits_file} gives {len(periods)} periods for {clock}")
print(round(periods[0] * 1000))

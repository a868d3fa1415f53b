#!/usr/bin/env python3
"""Layer use and overflow from the last congestion table of a global-route log."""
import re
import sys

lines = open(sys.argv[1], errors="replace").read().splitlines()
starts = [i for i, line in enumerate(lines) if re.match(r"\s*Layer\s+Resource\s+Demand\s+Usage", line)]
if not starts:
    sys.exit(f"overflow.py: no congestion table in {sys.argv[1]}")

row = re.compile(r"\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
total = None
for line in lines[starts[-1] + 1:]:
    match = row.match(line)
    if not match:
        if line.strip().startswith("-"):
            continue
        break
    name, resource, demand, usage, horizontal, vertical, overflow = match.groups()
    if name == "Total":
        total = int(overflow)
        break
    if int(resource):
        print(f"layer {name} use {usage}% overflow {overflow}")
if total is None:
    sys.exit(f"overflow.py: the congestion table in {sys.argv[1]} has no total")
print(f"overflow {total}")

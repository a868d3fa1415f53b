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

# Routes after the repair print only their overflow (GRT-9010), or that they stored no congestion
# markers (GRT-1279) when they end clean. The last of these after the table counts.
later = []
for line in lines[starts[-1] + 1:]:
    match = re.search(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", line)
    if match:
        later.append(int(match.group(1)))
    elif "GRT-1279" in line and "stored no congestion markers" in line:
        later.append(0)
if later:
    print(f"overflow_first_route {total}")
    total = later[-1]
print(f"overflow {total}")

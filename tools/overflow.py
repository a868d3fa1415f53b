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
# markers (GRT-1279) when they end clean. The last of these after the table counts. An edge over the
# adjusted capacity may still have free tracks; unless the message says that all of them do, every
# edge counts as one without.
later = []
for line in lines[starts[-1] + 1:]:
    match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(.*)", line)
    if match:
        edges, tracks, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        later.append((tracks, 0 if "all have free tracks" in rest else edges))
    elif "GRT-1279" in line and "stored no congestion markers" in line:
        later.append((0, 0))
if not later:
    sys.exit(f"overflow.py: no overflow line after the congestion table in {sys.argv[1]}")
print(f"overflow_first_route {total}")
print(f"overflow {later[-1][0]}")
print(f"edges_without_free_tracks {later[-1][1]}")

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

# Each incremental route after the repair is a "global_route -end_incremental" line in the log, and the
# lines right after the table belong to the full route. A route that ends with overflow prints it
# (GRT-9010). One that ends clean prints only its demand summary (GRT-9012, which also counts the edges
# short of free tracks) or that it stored no congestion markers (GRT-1279). The last route counts, and a
# route with none of these lines is not read as clean. An edge over the adjusted capacity may still have
# free tracks; unless GRT-9010 says that all of them do, every edge counts as one without.
routes = [{"over": None, "short": None, "clean": False}]
for line in lines[starts[-1] + 1:]:
    if "global_route -end_incremental" in line and "GRT-" not in line:
        routes.append({"over": None, "short": None, "clean": False})
        continue
    route = routes[-1]
    match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(.*)", line)
    if match:
        edges, tracks, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        route["over"] = (tracks, 0 if "all have free tracks" in rest else edges)
        continue
    match = re.search(r"GRT-9012\].* (\d+) gcell edges short of free tracks", line)
    if match:
        route["short"] = int(match.group(1))
        continue
    if "GRT-1279" in line and "stored no congestion markers" in line:
        route["clean"] = True
last = routes[-1]
if last["over"] is not None:
    tracks, without = last["over"]
    if last["short"] is not None:
        without = max(without, last["short"])
elif last["short"] is not None or last["clean"]:
    tracks, without = 0, last["short"] or 0
else:
    sys.exit(f"overflow.py: the last route in {sys.argv[1]} reports no overflow and no demand summary")
print(f"overflow_first_route {total}")
print(f"overflow {tracks}")
print(f"edges_without_free_tracks {without}")

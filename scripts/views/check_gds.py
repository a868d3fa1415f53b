#!/usr/bin/env python3
# The GDS view holds the routed top and a layout for every cell and macro that the final DEF places

import argparse
import re
import sys

import klayout.db as db


def placed_masters(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if not masters:
        raise ValueError(f"{path}: no COMPONENTS")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--top", default="mce_top")
    args = parser.parse_args()
    try:
        masters = placed_masters(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_gds: FAIL {error}")
        return 1

    results = []
    tops = [cell.name for cell in layout.top_cells()]
    results.append(("top_cell", [] if tops == [args.top] else [f"top cells {' '.join(tops)}, where {args.top} alone belongs"]))

    faults = []
    top = layout.cell(args.top)
    if top is not None:
        routed = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
        if routed == 0:
            faults.append(f"{args.top} has no shapes of its own")
    results.append(("routed_top", faults))

    missing, empty = [], []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            missing.append(f"{master} ({count} placed)")
        elif cell.bbox().empty():
            empty.append(f"{master} ({count} placed)")
    results.append(("cells_present", [f"{name} has no cell in the GDS" for name in missing]))
    results.append(("cells_drawn", [f"{name} is an empty cell" for name in empty]))

    failed = 0
    for name, faults in results:
        if faults:
            failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            print(f"PASS {name}")
    print(f"check_gds: {'FAIL' if failed else 'PASS'} {len(masters)} masters placed, "
          f"{sum(masters.values())} instances, {failed} of {len(results)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

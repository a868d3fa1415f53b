#!/usr/bin/env python3
# Pin order of mce_top from the final DEF, written out or compared with the committed file

import argparse
import re
import sys

HEADER = [
    "# Pin order of mce_top, written by scripts/views/pin_order.py from the final DEF and never edited by hand.",
    "# make check-pin-order compares it with the layout, and make pin-order writes it anew.",
    "# Positions are pin centers in um from the die's lower left corner. Order counts from 1 along each edge,",
    "# west to east on the north and south edges, south to north on the east and west edges, and along x",
    "# for the supply straps on M9, which cover the die's face.",
]
COLUMNS = ["pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "order"]

INTERFACES = [
    (r"ref[01]_", "reference_cache"),
    (r"src_", "source_luma"),
    (r"mot_", "decoder_motion"),
    (r"dec_", "decision_records"),
    (r"ahb_", "ahb_lite"),
    (r"recon_", "pass_through"),
    (r"(core_clk|hclk|core_rst_n|scan_mode|scan_en)$", "clocks_resets_test"),
    (r"scan_(in|out)\[", "clocks_resets_test"),
]
EDGE_ORDER = ["north", "east", "south", "west", "face"]


class PinError(Exception):
    pass


def interface_of(name, use):
    if use in ("POWER", "GROUND"):
        return "supply"
    for pattern, interface in INTERFACES:
        if re.match(pattern, name):
            return interface
    raise PinError(f"{name}: no interface matches the name")


# DEF orientation applied to a rectangle relative to the pin's placement point
def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orientation not in transforms:
        raise PinError(f"unknown orientation {orientation}")
    ax, ay = transforms[orientation](x1, y1)
    bx, by = transforms[orientation](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise PinError(f"{path}: UNITS, a rectangular DIEAREA or PINS missing")
    dbu = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    if die[:2] != (0, 0):
        raise PinError(f"{path}: the die does not start at the origin")

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        entry = " ".join(entry.split())
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise PinError(f"{name}: a port without a placement")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = orient(tuple(int(value) for value in corners), orientation)
                shapes.append((layer, x1 + px, y1 + py, x2 + px, y2 + py))
        if not direction or not shapes:
            raise PinError(f"{name}: no direction or no shape in the DEF")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: PINS declares {section.group(1)} pins, {len(pins)} were read")
    return dbu, die, pins


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    touched = []
    if y2 == die[3]:
        touched.append("north")
    if x2 == die[2]:
        touched.append("east")
    if y1 == die[1]:
        touched.append("south")
    if x1 == die[0]:
        touched.append("west")
    return touched


def rows_of(path):
    dbu, die, pins = read_def(path)
    rows = []
    for pin in pins:
        interface = interface_of(pin["name"], pin["use"])
        if interface == "supply":
            for shape in pin["shapes"]:
                rows.append([pin["name"], pin["direction"], interface, "face", shape])
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"{pin['name']}: {len(pin['shapes'])} shapes, where a signal pin has one")
        touched = edge_of(pin["shapes"][0], die)
        if len(touched) != 1:
            raise PinError(f"{pin['name']}: on {len(touched)} edges of the die, where it belongs on one")
        rows.append([pin["name"], pin["direction"], interface, touched[0], pin["shapes"][0]])

    def centre(shape):
        return (shape[1] + shape[3]) / 2 / dbu, (shape[2] + shape[4]) / 2 / dbu

    def along(row):
        x, y = centre(row[4])
        return y if row[3] in ("east", "west") else x

    ordered = []
    for edge in EDGE_ORDER:
        on_edge = sorted((row for row in rows if row[3] == edge), key=lambda row: (along(row), row[0]))
        for order, (name, direction, interface, edge_name, shape) in enumerate(on_edge, 1):
            x, y = centre(shape)
            ordered.append([name, direction, interface, edge_name, shape[0], f"{x:.3f}", f"{y:.3f}", str(order)])
    return ordered


def write(path, rows):
    with open(path, "w") as handle:
        handle.write("\n".join(HEADER) + "\n")
        handle.write(",".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split(",")
            if len(fields) != len(COLUMNS):
                raise PinError(f"{path}:{number}: {len(fields)} fields, where a row has {len(COLUMNS)}")
            if fields == COLUMNS:
                continue
            rows.append(fields)
    return rows


# Rows keyed by pin and position on the edge, since a supply pin has one row for each strap
def keyed(rows):
    found = {}
    for row in rows:
        key = (row[0], row[3], row[7])
        if key in found:
            raise PinError(f"{row[0]}: listed twice as order {row[7]} on {row[3]}")
        found[key] = row
    return found


def compare(committed_path, rows):
    committed = keyed(read(committed_path))
    layout = keyed(rows)
    faults = []
    for key in sorted(set(committed) | set(layout)):
        if key not in layout:
            faults.append(f"{key[0]}: in the file as order {key[2]} on {key[1]}, not so in the layout")
        elif key not in committed:
            faults.append(f"{key[0]}: in the layout as order {key[2]} on {key[1]}, not so in the file")
        elif committed[key] != layout[key]:
            changed = [f"{column} {old} in the file, {new} in the layout"
                       for column, old, new in zip(COLUMNS, committed[key], layout[key]) if old != new]
            faults.append(f"{key[0]}: " + ", ".join(changed))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pin order of mce_top from the final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("csv_file", metavar="CSV")
    parser.add_argument("--check", action="store_true", help="compare CSV with the DEF's pins, write nothing")
    args = parser.parse_args()
    try:
        rows = rows_of(args.def_file)
        if not args.check:
            write(args.csv_file, rows)
            print(f"pin_order: {len(rows)} rows written to {args.csv_file}")
            return 0
        faults = compare(args.csv_file, rows)
    except (OSError, PinError) as error:
        print(f"pin_order: FAIL {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin_order: FAIL {len(faults)} rows of {args.csv_file} differ from the layout")
        return 1
    print(f"pin_order: PASS {len(rows)} rows of {args.csv_file} match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Pins of mce_top's views against each other, and the abstract against the die

import argparse
import re
import sys

import pin_order


class ReadError(Exception):
    pass


def bits(name, high, low):
    if high is None:
        return [name]
    first, last = sorted((int(high), int(low)))
    return [f"{name}[{index}]" for index in range(first, last + 1)]


# Ports of the RTL's ANSI header: DIRECTION [logic|wire] [[HIGH:LOW]] NAME
def rtl_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\(\s*(input|output|inout)(.*?)\);", text, re.S)
    if not header:
        raise ReadError(f"{path}: no ANSI header of module {top}")
    ports = {}
    for entry in (header.group(1) + header.group(2)).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", entry)
        if not match:
            raise ReadError(f"{path}: port declaration not understood: {entry.strip()}")
        direction, high, low, name = match.groups()
        for bit in bits(name, high, low):
            ports[bit] = direction
    return ports


# Ports of a flat netlist as the layout tools write it: module TOP (names); then one declaration a line
def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ReadError(f"{path}: no module {top}")
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            declared[name] = (direction, high, low)
    ports = {}
    for name in listed:
        name = name.lstrip("\\")
        if name not in declared:
            raise ReadError(f"{path}: port {name} has no declaration")
        direction, high, low = declared[name]
        for bit in bits(name, high or None, low or None):
            ports[bit] = direction
    return ports


# The macro's size, origin and pins of a LEF abstract
def lef_macro(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\b(.*?)^END\s+" + re.escape(top) + r"\b", text, re.M | re.S)
    if not macro:
        raise ReadError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ReadError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, *[float(value) for value in words[1:5]]))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ReadError(f"{path}: pin {name} has a {words[0]}, which this check does not read")
        if not direction:
            raise ReadError(f"{path}: pin {name} has no DIRECTION")
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else None,
        "pins": pins,
    }


def die_of_config(path):
    with open(path) as handle:
        match = re.search(r"^export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", handle.read(), re.M)
    if not match:
        raise ReadError(f"{path}: no DIE_AREA")
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return x2 - x1, y2 - y1


def compare(label, reference, other):
    faults = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            faults.append(f"{name} is missing from the {label}")
        elif name not in reference:
            faults.append(f"{name} is in the {label} only")
        elif reference[name] != other[name]:
            faults.append(f"{name} is {reference[name]} in the LEF, {other[name]} in the {label}")
    return faults


def on_edge(shape, edge, width, height, tolerance=0.0005):
    _, x1, y1, x2, y2 = shape
    return {
        "north": abs(y2 - height) <= tolerance,
        "south": abs(y1) <= tolerance,
        "east": abs(x2 - width) <= tolerance,
        "west": abs(x1) <= tolerance,
    }[edge]


def main():
    parser = argparse.ArgumentParser(description="Pins of mce_top's views against each other")
    parser.add_argument("--top", default="mce_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    results = []

    def item(name, faults):
        results.append((name, faults))

    try:
        lef = lef_macro(args.lef, args.top)
        netlist = netlist_ports(args.netlist, args.top)
        power_netlist = netlist_ports(args.power_netlist, args.top)
        rtl = rtl_ports(args.rtl, args.top)
        rows = pin_order.read(args.pin_order)
        dbu, die, _ = pin_order.read_def(args.def_file)
        config_die = die_of_config(args.config)
    except (OSError, ReadError, pin_order.PinError) as error:
        print(f"check_pins: FAIL {error}")
        return 1

    # Size
    width, height = lef["size"]
    def_die = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    faults = []
    for label, (die_width, die_height) in (("final DEF", def_die), ("flow configuration", config_die)):
        if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
            faults.append(f"SIZE {width:.3f} x {height:.3f} um, the {label}'s die {die_width:.3f} x {die_height:.3f} um")
    if lef["origin"] not in (None, (0.0, 0.0)):
        faults.append(f"ORIGIN {lef['origin'][0]} {lef['origin'][1]}, where the die starts at 0 0")
    item("lef_size", faults)

    # Names and directions
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    item("pins_netlist", compare("netlist", signal, netlist))
    item("pins_rtl", compare("RTL", signal, rtl))
    item("pins_power_netlist", compare("netlist with supplies", {**signal, **supply}, power_netlist))
    listed = {}
    for row in rows:
        listed[row[0]] = row[1]
    item("pins_pin_order", compare("pin order file", {**signal, **supply}, listed))

    # Signal pins on the edge and layer that the pin order file gives
    faults = []
    placed = {row[0]: row for row in rows if row[2] != "supply"}
    for name in sorted(signal):
        shapes = lef["pins"][name]["shapes"]
        if name not in placed:
            continue
        edge, layer = placed[name][3], placed[name][4]
        if not shapes:
            faults.append(f"{name} has no shape")
        elif not any(shape[0] == layer and on_edge(shape, edge, width, height) for shape in shapes):
            found = ", ".join(f"{shape[0]} {shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f}" for shape in shapes)
            faults.append(f"{name} belongs on {layer} at the {edge} edge, the LEF has {found}")
    item("pin_edges", faults)

    # Supply pins
    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin:
            faults.append(f"{name} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [args.supply_layer]:
            faults.append(f"{name} has shapes on {', '.join(layers) or 'no layer'}, where they belong on {args.supply_layer}")
    item("supply_pins", faults)

    failed = 0
    for name, faults in results:
        if faults:
            failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  and {len(faults) - 20} more")
        else:
            print(f"PASS {name}")
    count = len(signal)
    if failed:
        print(f"check_pins: FAIL {failed} of {len(results)} items, {count} signal pins in the LEF")
        return 1
    print(f"check_pins: PASS {len(results)} items, {count} signal pins and {len(supply)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Port slack of the timing model in a top of its own against the flat routed block, by interface and for
# the ports that have items of their own

import argparse
import math
import re
import sys

import pin_order

# The asynchronous reset has an exception of its own. The handshake outputs fall with it through their
# port gates' reset arcs, a path that the model has no arc for. Each of these ports is an item of its own,
# so that the item of its interface still judges every data port. A port that cannot be compared at all
# counts against its interface's item, never against its own.
HANDSHAKE_OUTPUTS = ("dec_valid", "mot_ready", "ref0_req_valid", "ref1_req_valid", "ref0_rsp_ready", "ref1_rsp_ready",
                     "src_ready")
OWN_ROWS = {"core_rst_n": "core_reset", **{name: name for name in HANDSHAKE_OUTPUTS}}


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, where a line has 5")
            name, direction, setup, hold, fanout = fields
            values = [float(setup), float(hold)]
            # A port that reaches no pin has no path, whatever slack the timer gives it.
            if fanout == "0":
                values = [math.inf, math.inf]
            slacks[name] = (direction, *values)
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("boundary_ff", "short_ps", "long_ps"):
                raise ValueError(f"{path}:{number}: not understood")
            settings[words[0]] = float(words[1])
    missing = {"boundary_ff", "short_ps", "long_ps"} - set(settings)
    if missing:
        raise ValueError(f"{path}: no {' '.join(sorted(missing))}")
    return settings


# Pin capacitance of every input and output in the model, which lumps the wire to the block's first cell
def pin_capacitances(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, value in re.findall(r'pin\("([^"]+)"\)\s*\{[^{}]*?\bcapacitance\s*:\s*([\d.eE+-]+)\s*;', text):
        found[name] = float(value)
    if not found:
        raise ValueError(f"{path}: no pin capacitances")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="port, direction, setup, hold and fanout of the flat block")
    parser.add_argument("model", help="the same around the timing model")
    parser.add_argument("liberty", help="the timing model")
    parser.add_argument("corner")
    parser.add_argument("settings", help="tolerances")
    parser.add_argument("--clocks", default="core_clk hclk")
    args = parser.parse_args()
    try:
        block = read_slacks(args.block)
        model = read_slacks(args.model)
        capacitance = pin_capacitances(args.liberty)
        settings = read_settings(args.settings)
    except (OSError, ValueError) as error:
        print(f"compare_timing: FAIL {error}")
        return 1

    clocks = set(args.clocks.split())
    rows = {}

    def row_of(item, check):
        return rows.setdefault((item, check), {
            "short": 0, "long": 0, "untimed": 0, "block": math.inf, "model": math.inf,
            "largest": {False: (0.0, ""), True: (0.0, "")}, "over": [], "unmatched": []})

    for name in sorted(set(block) | set(model) | set(OWN_ROWS)):
        if name in clocks:
            continue
        try:
            interface = pin_order.interface_of(name, "SIGNAL")
        except pin_order.PinError as error:
            print(f"compare_timing: FAIL {error}")
            return 1
        item = OWN_ROWS.get(name, interface)
        if name not in block or name not in model or name not in capacitance:
            for check in ("setup", "hold"):
                row_of(interface, check)["unmatched"].append(f"{name} is not a port of the block, the top and the model alike")
            continue
        if block[name][0] != model[name][0]:
            for check in ("setup", "hold"):
                row_of(interface, check)["unmatched"].append(f"{name} is {block[name][0]} in the block, {model[name][0]} around the model")
            continue
        long_wire = capacitance[name] > settings["boundary_ff"]
        allowed = settings["long_ps" if long_wire else "short_ps"]
        for index, check in ((1, "setup"), (2, "hold")):
            block_slack, model_slack = block[name][index], model[name][index]
            row = row_of(item, check)
            # A port held by case analysis reads exactly zero for setup and hold, in both.
            held = block[name][1:] == (0.0, 0.0) and model[name][1:] == (0.0, 0.0)
            if held or (math.isinf(block_slack) and math.isinf(model_slack)):
                row["untimed"] += 1
                continue
            if math.isinf(block_slack) or math.isinf(model_slack):
                row_of(interface, check)["unmatched"].append(f"{name} {block_slack} in the block, {model_slack} around the model")
                continue
            row["long" if long_wire else "short"] += 1
            row["block"] = min(row["block"], block_slack)
            row["model"] = min(row["model"], model_slack)
            difference = model_slack - block_slack
            if abs(difference) > abs(row["largest"][long_wire][0]):
                row["largest"][long_wire] = (difference, name)
            if abs(difference) > allowed:
                row["over"].append(f"{name} {difference:+.2f}")

    print(f"Slack around the model minus slack in the block, in ps, at {args.corner}. Ports whose pin has over "
          f"{settings['boundary_ff']:g} fF in the model are long and may differ by {settings['long_ps']:g} ps, "
          f"the others by {settings['short_ps']:g} ps.")
    print(f"     {'item':32} {'short':>5} {'long':>4} {'untimed':>7} {'block':>8} {'model':>8} "
          f"{'short':>7} {'long':>7}  largest at")
    failed = over = unmatched = 0
    for (item, check), row in sorted(rows.items(), key=lambda entry: (entry[0][1], entry[0][0])):
        verdict = "FAIL" if row["over"] or row["unmatched"] else "PASS"
        failed += verdict == "FAIL"
        over += len(row["over"])
        unmatched += len(row["unmatched"])
        timed = row["short"] + row["long"]
        worst_block = f"{row['block']:.2f}" if timed else "-"
        worst_model = f"{row['model']:.2f}" if timed else "-"
        short, long_ = row["largest"][False], row["largest"][True]
        where = " ".join(name for _, name in (short, long_) if name)
        print(f"{verdict} {check + '/' + args.corner + '/' + item:32} {row['short']:5} {row['long']:4} {row['untimed']:7} "
              f"{worst_block:>8} {worst_model:>8} {short[0]:+7.2f} {long_[0]:+7.2f}  {where}")
        if row["over"]:
            print(f"       {len(row['over'])} ports over: {', '.join(row['over'][:6])}" + (" ..." if len(row["over"]) > 6 else ""))
        for fault in row["unmatched"]:
            print(f"       unmatched: {fault}")
    if failed:
        print(f"compare_timing: FAIL {failed} items, {over} port checks out of tolerance and {unmatched} unmatched "
              f"at {args.corner}")
        return 1
    print(f"compare_timing: PASS {len(rows)} items within tolerance at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

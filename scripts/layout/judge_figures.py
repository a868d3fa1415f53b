#!/usr/bin/env python3
"""Judges the layout figures: utilization at floorplan, the port registers' clock spread, the clock-pin slew
at TT and the drop of the handshake outputs after core_rst_n at each corner.

judge_figures.py FIGURES DIE  (figures.txt of figures.tcl, die.txt of flow/die.tcl)
"""

import json
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 1.0

# Port registers may sit at most 5% of their clock's period from the mean of the clock's registers,
# the bound that sign-off's clock check applies to the same figure.
SPREAD_SHARE = 0.05

# Clock-pin slew of every register and SRAM at the typical corner
SLEW_LIMIT_TT = 60.0


def periods():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
    with open(os.path.join(root, "design.json")) as handle:
        return {clock["port"]: 1000.0 * clock["period_ns"] for clock in json.load(handle)["clocks"]}


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def judge(figures_path, die_path):
    results = []
    problems = []

    # utilization at floorplan
    value = None
    for line in read(die_path):
        words = line.split()
        if words[:1] == ["utilization_at_frozen_core_pct"]:
            if len(words) != 2 or not re.fullmatch(r"\d+(\.\d+)?", words[1]):
                problems.append("%s: unparsable line '%s'" % (die_path, line))
            else:
                value = float(words[1])
    if value is None:
        problems.append("%s: no utilization_at_frozen_core_pct line" % die_path)
    else:
        good = abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
        results.append((good, "utilization", "%.1f%% at floorplan (%.0f%% +- %.0f)" %
                        (value, UTILIZATION_TARGET, UTILIZATION_TOLERANCE)))

    # clock insertion and port registers at each corner
    lines = read(figures_path)
    register_line = re.compile(r"^registers (\S+) (\S+) count (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) spread ([\d.]+)$")
    port_line = re.compile(r"^port_registers (\S+) (\S+) count (\d+) farthest_from_mean ([-+][\d.]+) at (\S+)$")
    for clock, period in periods().items():
        limit = SPREAD_SHARE * period
        for corner in CORNERS:
            insertion = [register_line.match(line) for line in lines if line.startswith("registers %s %s " % (clock, corner))]
            ports = [port_line.match(line) for line in lines if line.startswith("port_registers %s %s " % (clock, corner))]
            if len(insertion) != 1 or not insertion[0]:
                problems.append("%s: no single readable registers line for %s at %s" % (figures_path, clock, corner))
                continue
            if len(ports) != 1 or not ports[0]:
                problems.append("%s: no single readable port_registers line for %s at %s" % (figures_path, clock, corner))
                continue
            low, mean, high, spread = (float(insertion[0].group(index)) for index in (4, 5, 6, 7))
            farthest = float(ports[0].group(4))
            results.append((abs(farthest) <= limit, "clock_%s_%s" % (clock, corner),
                            "insertion %.1f to %.1f ps (mean %.1f, spread %.1f); port registers %+.1f ps from the mean "
                            "at %s (at most %.1f)" % (low, high, mean, spread, farthest, ports[0].group(5), limit)))

    # clock-pin slew, held to its limit at TT
    slew_line = re.compile(r"^clock_pin_slew (\S+) (\S+) max ([\d.]+) at (\S+)$")
    for clock in periods():
        slews = [slew_line.match(line) for line in lines if line.startswith("clock_pin_slew %s tt " % clock)]
        if len(slews) != 1 or not slews[0]:
            problems.append("%s: no single readable clock_pin_slew line for %s at tt" % (figures_path, clock))
            continue
        slew = float(slews[0].group(3))
        results.append((slew <= SLEW_LIMIT_TT, "clock_slew_%s_tt" % clock, "%.1f ps at %s (at most %.0f)" %
                        (slew, slews[0].group(4), SLEW_LIMIT_TT)))

    # drop of the handshake outputs after core_rst_n falls, against the SDC's bound less each output's budget
    drop_line = re.compile(r"^reset_drop (\S+) worst_slack (-?[\d.]+) arrival (-?[\d.]+) at (\S+)$")
    for corner in CORNERS:
        drops = [drop_line.match(line) for line in lines if line.startswith("reset_drop %s " % corner)]
        if len(drops) != 1 or not drops[0]:
            problems.append("%s: no single readable reset_drop line at %s" % (figures_path, corner))
            continue
        slack, arrival = float(drops[0].group(2)), float(drops[0].group(3))
        results.append((slack >= 0.0, "reset_drop_%s" % corner, "%s falls %.1f ps after core_rst_n, slack %+.1f ps" %
                        (drops[0].group(4), arrival, slack)))
    return results, problems


def main():
    if len(sys.argv) != 3:
        print("usage: judge_figures.py FIGURES DIE")
        return 2
    try:
        results, problems = judge(sys.argv[1], sys.argv[2])
    except Exception as error:  # a crash is never a pass
        print("FAIL  judge_figures          the check itself failed (%s)" % error)
        return 2
    for good, name, detail in results:
        print("%-5s %-22s %s" % ("PASS" if good else "FAIL", name, detail))
    for problem in problems:
        print("FAIL  %-22s %s" % ("figures_read", problem))
    return 0 if not problems and all(good for good, _, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power by kind of cell, by threshold voltage and by unit (clock tree and SRAMs apart), from a per-instance
power table.

breakdown.py INSTANCES.tsv  (columns instance, cell, internal_w, switching_w, leakage_w, total_w)
"""

import collections
import re
import sys

UNITS = ("u_interp.g_column", "u_interp", "u_list", "u_cost", "u_sched", "u_decide", "u_ingest", "u_ahb",
         "u_passthru", "u_source")


def kind(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance.startswith(("clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock tree and gates"
    if re.match(r"^(SDF|DFF|ASYNC)", cell):
        return "registers"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
        return "taps, fill and decaps"
    return "combinational and buffers"


def threshold(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "SRAM" if cell.startswith("fakeram") else "other"


def unit(instance):
    name = instance.replace("\\", "")
    for prefix in UNITS:
        if name.startswith(prefix):
            return "u_interp columns" if prefix == "u_interp.g_column" else prefix
    return "top, resets and repair buffers"


def main():
    if len(sys.argv) != 2:
        print("usage: breakdown.py INSTANCES.tsv")
        return 2
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: [0.0, 0])
    total = [0.0, 0.0, 0.0]
    rows = 0
    with open(sys.argv[1]) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print("breakdown: unexpected header %s" % header)
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.split("\t")
            if len(fields) != 6:
                print("breakdown: line %d has %d fields" % (number, len(fields)))
                return 1
            instance, cell = fields[0], fields[1]
            internal, switching, leak, whole = (float(value) for value in fields[2:])
            entry = by_kind[kind(instance, cell)]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leak
            entry[3] += 1
            leakage[threshold(cell)] += leak
            group = unit(instance)
            if kind(instance, cell) == "clock tree and gates":
                group = "clock tree and gates"
            elif kind(instance, cell) == "SRAMs":
                group += " SRAMs"
            by_unit[group][0] += whole
            by_unit[group][1] += 1
            total[0] += internal
            total[1] += switching
            total[2] += leak
            rows += 1
    if not rows:
        print("breakdown: no instance rows")
        return 1

    mw = 1e3
    grand = sum(total)
    print("%-28s %10s %10s %10s %10s %8s" % ("kind", "internal", "switching", "leakage", "total mW", "share"))
    for name, (internal, switching, leak, count) in sorted(by_kind.items(), key=lambda item: -sum(item[1][:3])):
        print("%-28s %10.2f %10.2f %10.3f %10.2f %7.1f%%" % (name, internal * mw, switching * mw, leak * mw,
              (internal + switching + leak) * mw, 100.0 * (internal + switching + leak) / grand))
    print("%-28s %10.2f %10.2f %10.3f %10.2f" % ("all", total[0] * mw, total[1] * mw, total[2] * mw, grand * mw))
    print()
    print("leakage by threshold voltage (mW): " + ", ".join("%s %.3f" % (name, value * mw)
                                                         for name, value in sorted(leakage.items(), key=lambda item: -item[1])))
    print()
    print("%-32s %10s %8s %8s" % ("unit", "total mW", "share", "cells"))
    for name, (whole, count) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        print("%-32s %10.2f %7.1f%% %8d" % (name, whole * mw, 100.0 * whole / grand, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())

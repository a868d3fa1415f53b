#!/usr/bin/env python3
# A copy of a DEF with every second RVT or LVT cell on its SLVT twin, as a bad input for the SLVT share

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_swap.py DEF_IN DEF_OUT")
    source, target = sys.argv[1:]
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    for path in (source, lef):
        if not os.path.isfile(path):
            sys.exit(f"slvt_swap: missing file {path}")
    with open(lef) as handle:
        twins = set(re.findall(r"^MACRO (\S+)", handle.read(), re.M))

    component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)( .*)$")
    swapped = 0
    eligible = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = component.match(line) if inside else None
            if match and not re.match(r"^(TAPCELL|FILLER|DECAP)", match.group(2)) \
                    and f"{match.group(2)}_ASAP7_75t_SL" in twins:
                eligible += 1
                if eligible % 2 == 0:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}\n"
                    swapped += 1
            writer.write(line)
    if not swapped:
        sys.exit(f"slvt_swap: no cell swapped in {source}")
    print(f"slvt_swap: {swapped} of {eligible} RVT and LVT cells on SLVT in {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# A timing model of mce_top with two faults that the timing check must name: the late clock-to-output
# of recon_out_valid 10 ps longer, over the tolerance of a long pin as well as a short one, and the hold
# checks of src_valid 3 ps shorter.

import re
import sys


def shifted(block, delta):
    def number(match):
        return f"{float(match.group(0)) + delta:g}"
    return re.sub(r"values\((.*?)\);", lambda match: "values(" + re.sub(r"-?[\d.]+(?:[eE][-+]?\d+)?", number, match.group(1)) + ");",
                  block, flags=re.S)


def edit_pin(text, pin, group_test, delta):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    body = text[start:end]
    groups = re.split(r"(?=\n      timing\(\) \{)", body)
    changed = 0
    for index, group in enumerate(groups):
        if group_test(group):
            groups[index] = re.sub(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(([^)]*)\) \{(.*?)\n        \}",
                                   lambda match: f"{match.group(1)}({match.group(2)}) {{{shifted(match.group(3), delta)}\n        }}",
                                   group, flags=re.S)
            changed += 1
    if not changed:
        sys.exit(f"bad_timing_model: no timing group of {pin} to change")
    return text[:start] + "".join(groups) + text[end:]


# The late groups of a clock-to-output arc are those without an sdf_cond.
def late_output(group):
    return "rising_edge" in group and "sdf_cond" not in group


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bad_timing_model.py LIBERTY_IN LIBERTY_OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text = edit_pin(text, "recon_out_valid", late_output, 10.0)
    text = edit_pin(text, "src_valid", lambda group: "hold_rising" in group, -3.0)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)

#!/usr/bin/env python3
# Platform files of the flow, from its print-VARIABLE lines on standard input, as Tcl for the views' sessions

import sys

NAMES = {
    "TECH_LEF": "tech_lef",
    "SC_LEF": "cell_lefs",
    "ADDITIONAL_LEFS": "cell_lefs",
    "SLOW_LIB_FILES": "ss_libs",
    "FAST_LIB_FILES": "ff_libs",
    "RCX_RULES": "rcx_rules",
    "SET_RC_TCL": "set_rc",
}


def main():
    values = {}
    for line in sys.stdin:
        name, _, value = line.partition(": ")
        if name in NAMES:
            values.setdefault(NAMES[name], []).extend(value.split())
    missing = sorted(set(NAMES.values()) - {name for name, files in values.items() if files})
    if missing:
        sys.exit(f"platform_tcl: no files for {' '.join(missing)}")
    for name, files in values.items():
        print(f"set {name} {{{' '.join(files)}}}")


if __name__ == "__main__":
    main()

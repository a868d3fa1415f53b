#!/usr/bin/env python3
# A Verilog top with mce_top's ports that holds one instance of it, for timing the model alone

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_shell.py NETLIST OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    module = re.search(r"^module\s+mce_top\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"model_shell: no module mce_top in {sys.argv[1]}")
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = f"{direction} {width + ' ' if width else ''}"
    ports = [name.strip() for name in module.group(1).split(",") if name.strip()]
    missing = [name for name in ports if name not in declared]
    if missing:
        sys.exit(f"model_shell: ports without a declaration: {' '.join(missing[:5])}")
    lines = ["module mce_shell ("]
    lines.append(",\n".join(f"  {declared[name]}{name}" for name in ports))
    lines.append(");")
    lines.append("  mce_top u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

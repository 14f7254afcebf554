#!/usr/bin/env python3
# ============================================================================
# model_wrapper.py : top netlist around the block's Liberty view
# ============================================================================
# The wrapper has the block's own ports, so that the block's constraints
# apply to it unchanged.

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;")


def main():
    if len(sys.argv) != 4:
        print("FAIL views_liberty - cannot run: usage: model_wrapper.py NETLIST TOP WRAPPER")
        return 1
    netlist, top, wrapper = sys.argv[1:]
    try:
        text = open(netlist).read()
    except OSError as error:
        print(f"FAIL views_liberty - cannot run: {error}")
        return 1
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        print(f"FAIL views_liberty - cannot run: no module {top} in {netlist}")
        return 1
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for line in module.group(2).splitlines():
        found = DECLARATION.match(line)
        if found:
            declared[found.group(3)] = line.strip()
    missing = [name for name in names if name not in declared]
    if missing:
        print(f"FAIL views_liberty - cannot run: ports without a declaration: {missing}")
        return 1

    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {declared[name]}" for name in names]
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(wrapper, "w") as target:
        target.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

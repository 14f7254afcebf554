#!/usr/bin/env python3
# ============================================================================
# derate_sdf.py : unit test of the views' SDF derating and entry order
# ============================================================================
# Usage: derate_sdf.py SCRIPT CASES WORK
# The case holds a cell in the order that the timer's writer gives it: a
# conditional entry, the entry without a condition, another conditional one.
# The derated SDF must hold the entries without COND first, each value
# scaled by the case's derates, and the top's wires unmoved. An ABSOLUTE
# block that is never closed must fail.

import re
import subprocess
import sys


def run(script, sdc, sdf, out):
    return subprocess.run([sys.executable, script, sdc, sdf, out], capture_output=True, text=True)


def main():
    script, cases, work = sys.argv[1:4]
    sdc = f"{cases}/derates.sdc"
    failed = []

    result = run(script, sdc, f"{cases}/writer_order.sdf", f"{work}/derated.sdf")
    if result.returncode != 0:
        failed.append(f"writer order: exit {result.returncode}: {result.stdout.strip()}")
    else:
        lines = [line.strip() for line in open(f"{work}/derated.sdf")]
        cell = lines.index('(INSTANCE u1)')
        entries = [line for line in lines[cell:] if line.startswith(("(IOPATH", "(COND"))]
        heads = [line.split(" (")[0] if line.startswith("(IOPATH") else line for line in entries]
        expected = ["(IOPATH A Y", "(IOPATH B Y", "(COND ~B", "(IOPATH A Y", "(COND B", "(IOPATH A Y",
                    "(COND ~A", "(IOPATH B Y", "(COND A", "(IOPATH B Y"]
        if heads != expected:
            failed.append(f"writer order: entries {heads}, expected {expected}")
        # The conditional ~A arc keeps its own delays: 23/24 and 26/27, scaled
        conditional = entries[entries.index("(COND ~A") + 1]
        values = [float(value) for value in re.findall(r"[\d.]+(?=::|\))", conditional.split("Y", 1)[1])]
        if [round(value, 4) for value in values] != [21.85, 25.2, 24.7, 28.35]:
            failed.append(f"writer order: COND ~A delays {values}, expected [21.85, 25.2, 24.7, 28.35]")
        wires = [line for line in lines[:cell] if line.startswith("(INTERCONNECT")]
        if [line.split(" (")[0] for line in wires] != ["(INTERCONNECT a u1/A", "(INTERCONNECT b u1/B"]:
            failed.append(f"writer order: top wires {wires}")

    result = run(script, sdc, f"{cases}/unclosed.sdf", f"{work}/unclosed_derated.sdf")
    if result.returncode == 0 or "unclosed" not in result.stdout:
        failed.append(f"unclosed block: exit {result.returncode}, '{result.stdout.strip()}', expected a failure")

    for message in failed:
        print(f"FAIL {message}")
    print("DERATE SDF FAIL" if failed else "DERATE SDF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

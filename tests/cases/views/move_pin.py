#!/usr/bin/env python3
# ============================================================================
# move_pin.py : an abstract LEF with one pin on the far side
# ============================================================================
# Copies the LEF with the named pin's shapes mirrored across the die, so a
# west pin lands on the east edge.

import re
import sys

source, target, name = sys.argv[1:4]
lines = open(source).read().splitlines()
width = next(float(line.split()[1]) for line in lines if line.strip().startswith("SIZE"))

inside = False
moved = 0
for number, line in enumerate(lines):
    if line.strip() == f"PIN {name}":
        inside = True
    elif line.strip() == f"END {name}":
        inside = False
    elif inside and line.strip().startswith("RECT"):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?[\d.]+", line))
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT {width - x1:.4f} {y0:.4f} {width - x0:.4f} {y1:.4f} ;"
        moved += 1
if not moved:
    sys.exit(f"fault: no pin {name} in {source}")
print(f"fault: {name} mirrored to the far side ({moved} shapes)")

with open(target, "w") as output:
    output.write("\n".join(lines) + "\n")

#!/usr/bin/env python3
# ============================================================================
# shift_arc.py : a Liberty view with one arc moved
# ============================================================================
# Copies the view with the named pin's arc of one timing type shifted by a
# number of picoseconds, rise and fall alike.

import re
import sys

source, target, name, timing_type, shift = sys.argv[1:6]
shift = float(shift)
lines = open(source).read().splitlines()

pin = found = None
moved = 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        found = match.group(1)
    match = re.match(r'(\s*values\(")([^"]+)("\);)', line)
    if match and pin == name and found == timing_type:
        values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
        lines[number] = f"{match.group(1)}{values}{match.group(3)}"
        moved += 1
if not moved:
    sys.exit(f"fault: no {timing_type} arc on {name} in {source}")
print(f"fault: {timing_type} of {name} moved by {shift:+.1f} ps ({moved} tables)")

with open(target, "w") as output:
    output.write("\n".join(lines) + "\n")

#!/usr/bin/env python3
# ============================================================================
# shift_register.py : a rebuilt lane list with one register moved
# ============================================================================
# Copies the reference list with its first register one column pitch
# (2.16 um) east, as a rebuild that picked a different bit order would.

import sys

reference, rebuilt = sys.argv[1:3]
with open(reference) as source:
    lines = source.read().splitlines()

name, x, y, orient = lines[0].split()
lines[0] = f"{name:<56s} {float(x) + 2.16:10.3f} {float(y):10.3f} {orient}"
print(f"fault: {name} moved from x {x} to {float(x) + 2.16:.3f}")

with open(rebuilt, "w") as target:
    target.write("\n".join(lines) + "\n")

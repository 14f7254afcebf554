#!/usr/bin/env python3
# ============================================================================
# draw_drop.py : static IR drop map of one rail as a PNG
# ============================================================================
# Usage: draw_drop.py VOLTAGE_CSV RAIL_VOLTS SUPPLY_VOLTS PNG
# VOLTAGE_CSV is sign-off's ir/NET.voltage.csv, RAIL_VOLTS the rail's ideal
# voltage (the supply for VDD, 0 for VSS). Each 1 um bin shows the worst
# drop of the cells in it, from white (none) through yellow to red at 3% of
# the supply. Bins without a cell stay grey.

import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw_layout import write_png  # noqa: E402

SCALE = 3
FULL_SCALE = 0.03


def main(csv_path, rail, supply, png_path):
    points = []
    with open(csv_path) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"draw_drop: no points in {csv_path}")

    width = max(x for x, _, _ in points) + 1
    height = max(y for _, y, _ in points) + 1
    drop = numpy.full((int(height) + 1, int(width) + 1), -1.0)
    for x, y, voltage in points:
        value = abs(voltage - rail) / supply
        row, column = int(height - y), int(x)
        drop[row, column] = max(drop[row, column], value)

    share = numpy.clip(drop / FULL_SCALE, 0.0, 1.0)
    image = numpy.empty(drop.shape + (3,), numpy.uint8)
    image[..., 0] = 255
    image[..., 1] = numpy.where(share < 0.5, 255, 255 * (1 - (share - 0.5) * 2)).astype(numpy.uint8)
    image[..., 2] = numpy.where(share < 0.5, 255 * (1 - share * 2), 0).astype(numpy.uint8)
    image[drop < 0] = (200, 200, 200)
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(image, png_path)
    worst = drop.max()
    print(f"draw_drop: worst {worst:.2%} of the supply, {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: draw_drop.py VOLTAGE_CSV RAIL_VOLTS SUPPLY_VOLTS PNG")
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4])

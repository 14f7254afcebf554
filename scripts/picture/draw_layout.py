#!/usr/bin/env python3
# ============================================================================
# draw_layout.py : small PNG of the placed or routed block
# ============================================================================

import struct
import sys
import zlib

import numpy

SCALE = 4

COLOURS = {
    "macro": (90, 90, 90),
    "tap": (210, 210, 210),
    "fixed": (220, 0, 0),
    "lane": (120, 170, 255),
    "correlation": (255, 170, 60),
    "fading": (60, 200, 90),
    "ring": (200, 60, 200),
    "configuration": (150, 60, 150),
    "output": (0, 160, 160),
    "input": (150, 150, 0),
    "other": (185, 185, 185),
}


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    rows = [line.split() for line in open(boxes_path)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"draw_layout: {boxes_path} has no die line")
    width, height = float(rows[0][1]), float(rows[0][2])
    image = numpy.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), 255, numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * SCALE), int(x1 * SCALE) + 1
        top, bottom = int((height - y1) * SCALE), int((height - y0) * SCALE) + 1
        image[max(top, 0):bottom, max(left, 0):right] = colour

    for row in rows[1:]:
        x0, y0, x1, y1 = map(float, row[2:6])
        if row[0] == "pin":
            fill(x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4, (0, 0, 0))
        elif row[0] in ("macro", "tap", "fixed"):
            fill(x0, y0, x1, y1, COLOURS[row[0]])
        else:
            fill(x0, y0, x1, y1, COLOURS.get(row[1], COLOURS["other"]))

    write_png(image, png_path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: draw_layout.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])

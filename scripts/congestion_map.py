#!/usr/bin/env python3
"""Congestion map: the global router's congestion report drawn over the die, with the macros outlined.

usage: congestion_map.py CONGESTION.rpt DESIGN.def OUT.png [PIXELS_PER_UM]

Each reported gcell edge is filled by its overflow (usage over the adjusted capacity), pale yellow for one track
to dark red for ten or more, and the report's summary line gives the count of edges and tracks over."""

import re
import struct
import sys
import zlib

MACRO_SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_32x46": (6.08, 16.8)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)
    if not die:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    macros = []
    for cell, x, y, orient in re.findall(r"-\s+\S+\s+(fakeregfile_\w+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        width, height = MACRO_SIZES[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    return points, macros


def read_congestion(path):
    cells = []
    overflow = None
    for block in open(path).read().split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"congestion_map: cannot read a violation in {path}: {block[:80]!r}")
        over = int(usage.group(2)) - int(usage.group(1))
        cells.append(tuple(float(value) for value in box.groups()) + (over,))
    return cells


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    report, def_path, image = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    points, macros = read_def(def_path)
    cells = read_congestion(report)
    side_x = max(x for x, _ in points)
    side_y = max(y for _, y in points)
    width, height = int(side_x * scale) + 1, int(side_y * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, color):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(color)

    # L in light grey, notch white
    for row in range(height):
        for column in range(width):
            if inside(points, (column + 0.5) / scale, (row + 0.5) / scale):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = b"\xe8\xe8\xe8"

    for x, y, macro_width, macro_height in macros:
        fill(x, y, x + macro_width, y + macro_height, (150, 150, 170))

    # worst edge of each gcell
    worst = {}
    for x0, y0, x1, y1, over in cells:
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), over)
    for (x0, y0, x1, y1), over in worst.items():
        level = min(max(over, 1), 10) / 10.0
        fill(x0, y0, x1, y1, (255, int(235 * (1 - level)), int(120 * (1 - level))))

    write_png(image, pixels, width, height)
    tracks = sum(cell[4] for cell in cells)
    print(f"congestion map: {len(cells)} gcell edges over by {tracks} tracks, {len(worst)} gcells, worst {max([c[4] for c in cells] or [0])}")


if __name__ == "__main__":
    main()

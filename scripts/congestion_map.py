#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-routing overflow over the die
# ============================================================================
"""Draws the overflow of a global-routing congestion report as a PNG: the
die in grey, macros outlined, and each gcell edge over its adjusted capacity
in red, darker where it is over by more tracks."""

import re
import struct
import sys
import zlib


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    return units, die, text


def macro_boxes(text, units, sizes):
    boxes = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+\S+\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)", section, re.S):
        master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO (\S+).*?CLASS BLOCK.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        print("usage: congestion_map.py REPORT DEF PNG WIDTH [LEF ...]")
        return 2
    report, def_path, png, width = sys.argv[1:5]
    width = int(width)
    units, die, text = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = bytearray([220, 220, 220] * width * height)

    def paint(box, color, fill=True):
        x1, y1, x2, y2 = [int((value - die[index % 2]) * scale) for index, value in enumerate(box)]
        x1, x2 = max(0, x1), min(width - 1, max(x1, x2))
        y1, y2 = max(0, y1), min(height - 1, max(y1, y2))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if fill or y in (y1, y2) or x in (x1, x2):
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = bytes(color)

    for box in macro_boxes(text, units, lef_sizes(sys.argv[5:])):
        paint(box, (90, 90, 90), fill=False)

    with open(report) as handle:
        entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", handle.read())
    total = 0
    for over, *box in entries:
        over = int(over)
        total += over
        shade = max(0, 200 - 25 * over)
        paint([float(value) for value in box], (255, shade, shade))
    write_png(png, width, height, pixels)
    print(f"{png}: {len(entries)} gcell edges over capacity, {total} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

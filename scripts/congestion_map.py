#!/usr/bin/env python3
"""Congestion map

Draws the global router's overflow report over the die as a PNG: SRAMs in
grey, each overflowing gcell edge in a red that deepens with its excess, and
prints the excess by region of the floorplan.

    congestion_map.py DEF SRAM_LEF CONGESTION_REPORT IMAGE
"""

import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 4.0  # um per pixel


def fail(message):
    print(f"congestion_map: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    die = None
    units = None
    macros = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            else:
                match = re.match(r"\s+- (\S+) (sky130_sram\S+) .*(?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS line")
    return [value / units for value in die], [(name, x / units, y / units, orient) for name, x, y, orient in macros]


def read_macro_size(path):
    with open(path) as lef_file:
        for line in lef_file:
            match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"{path}: no SIZE line")


def read_report(path):
    edges = []
    excess = None
    with open(path) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                excess = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if excess is None:
                    fail(f"{path}: box without a congestion figure")
                edges.append(tuple(float(value) for value in match.groups()) + (excess,))
                excess = None
    return edges


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def die_canvas(die, macros, macro_width, macro_height):
    """A white picture of the die with the SRAMs in grey, and a filler of boxes in um"""
    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / SCALE)), min(height, int(y1 / SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 / SCALE)), min(width, int(x1 / SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for _, x, y, _ in macros:
        fill(x, y, x + macro_width, y + macro_height, (170, 170, 170))
    return width, height, pixels, fill


def main():
    if len(sys.argv) != 5:
        fail("usage: congestion_map.py DEF SRAM_LEF CONGESTION_REPORT IMAGE")
    def_path, lef_path, report_path, image_path = sys.argv[1:]

    print(f"congestion_map: reading {def_path}")
    die, macros = read_def(def_path)
    macro_width, macro_height = read_macro_size(lef_path)
    edges = read_report(report_path)
    print(f"congestion_map: {len(macros)} SRAMs, {len(edges)} overflowing edges")

    # Draw the die, the SRAMs, then the overflow
    width, height, pixels, fill = die_canvas(die, macros, macro_width, macro_height)
    per_pixel = Counter()
    for x0, y0, x1, y1, excess in edges:
        per_pixel[(int((x0 + x1) / 2 / SCALE), int((y0 + y1) / 2 / SCALE))] += excess
    for (x, y), excess in per_pixel.items():
        level = min(1.0, excess / 8.0)
        colour = (255, int(200 * (1 - level)), int(200 * (1 - level)))
        fill(x * SCALE, y * SCALE, (x + 1) * SCALE, (y + 1) * SCALE, colour)
    write_png(image_path, width, height, pixels)
    print(f"congestion_map: wrote {image_path} ({width} x {height} px, {SCALE} um a pixel)")

    # Sum the excess by region: above, between and below the SRAM rows,
    # and beside them
    south_top = min(y + macro_height for _, x, y, _ in macros if y < (die[3] + die[1]) / 2)
    north_bottom = max(y for _, x, y, _ in macros if y > (die[3] + die[1]) / 2)
    east_edge = max(x + macro_width for _, x, _, _ in macros)
    regions = Counter()
    for x0, y0, x1, y1, excess in edges:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x > east_edge:
            region = "east strip"
        elif y > north_bottom + macro_height:
            region = "north strip"
        elif y < south_top - macro_height:
            region = "south strip"
        elif south_top <= y <= north_bottom:
            region = "middle channel"
        else:
            region = "between SRAMs of a row"
        regions[region] += excess
    total = sum(regions.values())
    for region, excess in regions.most_common():
        print(f"congestion_map: {region:24s} {excess:7d} tracks ({100 * excess / max(total, 1):.1f}%)")
    print(f"congestion_map: total excess {total} tracks")


if __name__ == "__main__":
    main()

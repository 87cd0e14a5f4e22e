#!/usr/bin/env python3
"""Spare island map

Draws the spare cells of a layout over the die as a PNG, coloured by the
region of their island, with the global router's overflow in red where a
report is given, and prints the spares and the overflow near each island.

    spare_map.py DEF SRAM_LEF ISLANDS IMAGE [CONGESTION_REPORT]
"""

import re
import sys
from collections import Counter

from congestion_map import SCALE, die_canvas, read_def, read_macro_size, read_report, write_png

NEAR = 40.0  # um from an island's centre, along both axes
COLOURS = {
    "sram_port": (0, 90, 200),
    "clock_gate": (150, 0, 170),
    "merge_framer": (0, 150, 60),
    "window_budget": (200, 130, 0),
    "ahb_lite": (0, 160, 170),
    "link_input": (120, 80, 0),
    "readout": (90, 90, 220),
    "north_channel": (60, 60, 60),
    "south_channel": (60, 60, 60),
    "west_strip": (60, 60, 60),
    "east_strip": (60, 60, 60),
}


def fail(message):
    print(f"spare_map: FAIL: {message}")
    sys.exit(1)


def read_islands(path):
    islands = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, y, region = line.split()[:4]
        islands[name] = (float(x), float(y), region)
    return islands


def read_spares(path):
    units = None
    spares = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s+- spare_([a-z0-9]+)_\S+ \S+ .*(?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
            if match:
                spares.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if units is None:
        fail(f"{path}: no UNITS line")
    return [(island, x / units, y / units) for island, x, y in spares]


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: spare_map.py DEF SRAM_LEF ISLANDS IMAGE [CONGESTION_REPORT]")
    def_path, lef_path, islands_path, image_path = sys.argv[1:5]
    report_path = sys.argv[5] if len(sys.argv) == 6 else None

    print(f"spare_map: reading {def_path}")
    die, macros = read_def(def_path)
    macro_width, macro_height = read_macro_size(lef_path)
    islands = read_islands(islands_path)
    spares = read_spares(def_path)
    if not spares:
        fail(f"{def_path}: no spare cells")
    unknown = {island for island, _, _ in spares if island not in islands}
    if unknown:
        fail(f"spares of unplanned islands: {', '.join(sorted(unknown))}")

    # Draw the SRAMs, the overflow, then the spares
    width, height, pixels, fill = die_canvas(die, macros, macro_width, macro_height)
    edges = read_report(report_path) if report_path else []
    for x0, y0, x1, y1, excess in edges:
        level = min(1.0, excess / 8.0)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        fill(x - SCALE, y - SCALE, x + SCALE, y + SCALE, (255, int(200 * (1 - level)), int(200 * (1 - level))))
    for island, x, y in spares:
        fill(x, y, x + SCALE, y + SCALE, COLOURS.get(islands[island][2], (0, 0, 0)))
    write_png(image_path, width, height, pixels)
    print(f"spare_map: wrote {image_path} ({width} x {height} px, {SCALE} um a pixel)")

    # Count the spares by region and the overflow beside the islands
    by_region = Counter(islands[island][2] for island, _, _ in spares)
    for region, count in sorted(by_region.items()):
        print(f"spare_map: {region:16s} {count:5d} spares")
    near = Counter()
    for x0, y0, x1, y1, excess in edges:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        for name, (island_x, island_y, _) in islands.items():
            if abs(x - island_x) <= NEAR and abs(y - island_y) <= NEAR:
                near[name] += excess
                break
    if report_path:
        total = sum(excess for *_, excess in edges)
        spots = ", ".join(f"{name} {excess}" for name, excess in near.most_common()) or "none"
        print(f"spare_map: overflow within {NEAR:.0f} um of an island: {sum(near.values())} of {total} tracks ({spots})")
    print(f"spare_map: {len(spares)} spares on {len({island for island, _, _ in spares})} islands")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""ECO map

Draws where an ECO's cells stand on the die as a PNG: SRAMs in grey, added
cells in red, resized cells in blue, from the layout's DEF and the ECO's
touched.txt (lines "added NAME ..." and "resized NAME ...").

    eco_map.py DEF SRAM_LEF TOUCHED IMAGE
"""

import re
import sys

from congestion_map import SCALE, die_canvas, fail, read_def, read_macro_size, write_png

COLOURS = {"added": (220, 30, 30), "resized": (30, 60, 220)}


def read_places(path, names):
    places = {}
    units = 1
    pattern = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_map.py DEF SRAM_LEF TOUCHED IMAGE")
    def_path, lef_path, touched_path, image_path = sys.argv[1:]

    kinds = {}
    with open(touched_path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in COLOURS:
                kinds[fields[1].replace("\\", "")] = fields[0]
    if not kinds:
        fail(f"no added or resized cell in {touched_path}")
    die, macros = read_def(def_path)
    macro_width, macro_height = read_macro_size(lef_path)
    places = read_places(def_path, kinds)
    missing = len(kinds) - len(places)
    if missing:
        fail(f"{missing} cells of {touched_path} have no place in {def_path}")
    print(f"eco_map: {len(places)} cells over {len(macros)} SRAMs")

    # Draw the die, the SRAMs, then each cell as a 3 by 3 pixel mark
    width, height, pixels, fill = die_canvas(die, macros, macro_width, macro_height)
    for name, (x, y) in places.items():
        fill(x - SCALE, y - SCALE, x + SCALE, y + SCALE, COLOURS[kinds[name]])
    write_png(image_path, width, height, pixels)
    print(f"eco_map: wrote {image_path} ({width} x {height} px, {SCALE} um a pixel)")


if __name__ == "__main__":
    main()

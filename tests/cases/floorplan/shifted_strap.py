#!/usr/bin/env python3
"""Release floorplan with one met5 strap 1 um higher

    shifted_strap.py FLOORPLAN SPOILED
"""

import re
import sys

floorplan, spoiled = sys.argv[1:]
text = open(floorplan).read()

# Shift the first met5 strap of the supply grid
pattern = re.compile(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
start = text.find("\nSPECIALNETS ")
match = pattern.search(text, start)
if start < 0 or not match:
    print("shifted_strap: FAIL: no met5 strap in the floorplan")
    sys.exit(1)
width, x1, y1, x2, y2 = match.groups()
moved = f"met5 {width} + SHAPE STRIPE ( {x1} {int(y1) + 1000} ) ( {x2} {int(y2) + 1000} )"
text = text[:match.start()] + moved + text[match.end():]
open(spoiled, "w").write(text)
print(f"shifted_strap: strap at y {y1} moved to {int(y1) + 1000} in {spoiled}")

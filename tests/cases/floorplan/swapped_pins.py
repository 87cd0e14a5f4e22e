#!/usr/bin/env python3
"""Pin order table with two neighbours swapped

    swapped_pins.py TABLE SPOILED
"""

import sys

table, spoiled = sys.argv[1:]
lines = open(table).read().splitlines()

# Swap the first two pins of the north edge
north = [index for index, line in enumerate(lines) if line.startswith("north ")]
if len(north) < 2:
    print("swapped_pins: FAIL: fewer than two north pins in the table")
    sys.exit(1)
first, second = north[0], north[1]
lines[first], lines[second] = lines[second], lines[first]
open(spoiled, "w").write("\n".join(lines) + "\n")
print(f"swapped_pins: {lines[second].split()[1]} and {lines[first].split()[1]} swapped in {spoiled}")

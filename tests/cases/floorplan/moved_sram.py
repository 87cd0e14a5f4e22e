#!/usr/bin/env python3
"""Release floorplan with link 5's SRAM one site east

    moved_sram.py FLOORPLAN SPOILED
"""

import re
import sys

floorplan, spoiled = sys.argv[1:]
text = open(floorplan).read()

# Move the SRAM by one placement site
pattern = re.compile(r"(- g_link\\\[5\\\]\S+ sky130_sram\S+[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")
match = pattern.search(text)
if not match:
    print("moved_sram: FAIL: no SRAM of link 5 in the floorplan")
    sys.exit(1)
text = text[:match.start(2)] + str(int(match.group(2)) + 460) + text[match.end(2):]
open(spoiled, "w").write(text)
print(f"moved_sram: link 5 SRAM moved from x {match.group(2)} to {int(match.group(2)) + 460} in {spoiled}")

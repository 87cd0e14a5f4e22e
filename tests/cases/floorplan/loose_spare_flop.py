#!/usr/bin/env python3
"""Placed DEF with one spare flop's clock cut from its tie cell

    loose_spare_flop.py DEF SPOILED
"""

import re
import sys

placed, spoiled = sys.argv[1:]
text = open(placed).read()

# Drop the first spare flop's clock pin from its tie net
match = re.search(r" \( (spare_\w+_sdfrtp_1) CLK \)", text[text.find("\nNETS "):])
if not match:
    print("loose_spare_flop: FAIL: no tied spare flop clock in the DEF")
    sys.exit(1)
start = text.find("\nNETS ") + match.start()
text = text[:start] + text[start + len(match.group(0)):]
open(spoiled, "w").write(text)
print(f"loose_spare_flop: {match.group(1)}/CLK cut from its tie net in {spoiled}")

#!/usr/bin/env python3
"""Deliberate test input for the build comparison: a second build folder of
links to the first one's files, in which the synthesized netlist has one
word changed and the base's GDS one coordinate byte changed and its header
dates rewritten. The comparison must report both files as different.

Usage: spoiled_copy.py BUILD TARGET NETLIST GDS FILE...
"""

import os
import shutil
import struct
import sys

build, target, netlist, gds, *others = sys.argv[1:]
shutil.rmtree(target, ignore_errors=True)
for name in [netlist, gds] + others:
    source = os.path.join(build, name)
    if not os.path.isfile(source):
        sys.exit(f"spoiled_copy: no {source}, build it first")
    os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
    if name not in (netlist, gds):
        os.symlink(os.path.abspath(source), os.path.join(target, name))

# The netlist: the first 'wire' becomes 'tri'
text = open(os.path.join(build, netlist)).read()
if "\n  wire " not in text:
    sys.exit("spoiled_copy: no wire declaration in the netlist")
open(os.path.join(target, netlist), "w").write(text.replace("\n  wire ", "\n  tri ", 1))

# The GDS: new header dates, and one byte of the first XY record changed
data = bytearray(open(os.path.join(build, gds), "rb").read())
position = 0
spoiled = dated = 0
while position < len(data):
    length = struct.unpack(">H", data[position:position + 2])[0]
    if length == 0:
        break
    kind = bytes(data[position + 2:position + 4])
    if kind in (b"\x01\x02", b"\x05\x02"):
        data[position + 4] ^= 0x01
        dated += 1
    elif kind == b"\x10\x03" and not spoiled:
        data[position + length - 1] ^= 0x01
        spoiled = 1
    position += length
if not spoiled or not dated:
    sys.exit("spoiled_copy: no XY or header record in the GDS")
open(os.path.join(target, gds), "wb").write(data)
print(f"spoiled_copy: {netlist} and {gds} spoiled in {target}, {len(others)} files linked")

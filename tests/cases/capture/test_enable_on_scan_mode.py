#!/usr/bin/env python3
"""Spoiled netlist for the capture test of the clock gates' enables.

The first inferred clock gate (clockgate$_1) takes scan_mode as its test
enable in place of scan_enable, so that it stands open at every capture
edge. The capture check must name it and fail.

usage: test_enable_on_scan_mode.py NETLIST SPOILED
"""

import re
import sys

GATE = r"\clockgate$_1 "


def main():
    source, spoiled = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    start = text.find(GATE + " (")
    if start < 0:
        start = text.find(GATE + "(")
    if start < 0:
        print(f"test_enable_on_scan_mode: no instance {GATE.strip()} in {source}")
        return 1
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(scan_mode)", statement)
    if count != 1:
        print(f"test_enable_on_scan_mode: {GATE.strip()} has {count} SCE pins")
        return 1
    with open(spoiled, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"test_enable_on_scan_mode: {GATE.strip()} takes scan_mode as its test enable in {spoiled}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

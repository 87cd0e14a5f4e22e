#!/usr/bin/env python3
"""Check that the hand-off timing models keep their corners apart.

Usage: handoff_corner_order.py FOLDER TOP SLOW TYPICAL FAST

Each timing model was written in a session of its own. A model written with
several corners loaded takes the slow corner's clock-to-output delays into
the fast view, which hides hold misses where the block is used. For every
clock-to-output arc (timing_type rising_edge or falling_edge) this reads the
smallest entry of each delay table (cell_rise, cell_fall) in the three
models and requires slow > typical > fast. A table that is missing from one
model, an arc count that differs, or a model without any such arc fails.
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
EDGE_TYPES = ("rising_edge", "falling_edge")


def fail(message):
    print(f"handoff_read: FAIL corner order: {message}")
    sys.exit(1)


def header_name(header):
    """'pin("a[0]")' -> ('pin', 'a[0]'); 'timing()' -> ('timing', '')."""
    match = re.match(r'\s*([A-Za-z_][\w]*)\s*\(\s*"?([^")]*)"?\s*\)', header)
    if not match:
        return None
    return match.group(1), match.group(2)


def arcs(path):
    """Smallest value of each clock-to-output delay table, keyed by place."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    result = {}
    stack = []          # (kind, name, attributes) of the open groups
    arc_count = {}      # arcs seen so far under each pin
    position = 0
    pattern = re.compile(r'([^{};]*)([{};])')
    pending = None      # statement text collected up to ';'
    for match in pattern.finditer(text):
        body, mark = match.group(1), match.group(2)
        if mark == "{":
            named = header_name(body.strip().splitlines()[-1] if body.strip() else "")
            if named is None:
                fail(f"{path}: group header not understood near '{body.strip()[-60:]}'")
            kind, name = named
            attributes = {}
            if kind == "timing" and stack and stack[-1][0] == "pin":
                key = tuple(f"{k}:{n}" for k, n, _ in stack)
                arc_count[key] = arc_count.get(key, 0) + 1
                attributes["ordinal"] = arc_count[key]
            stack.append((kind, name, attributes))
        elif mark == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        else:
            statement = body.strip()
            if not stack:
                continue
            kind, name, attributes = stack[-1]
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*$', statement, re.S)
            if attribute:
                attributes[attribute.group(1)] = attribute.group(2).strip()
                continue
            if kind in DELAY_TABLES and statement.startswith("values"):
                if len(stack) < 3 or stack[-2][0] != "timing":
                    continue
                timing = stack[-2][2]
                if timing.get("timing_type") not in EDGE_TYPES:
                    continue
                numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', statement[len("values"):])
                if not numbers:
                    fail(f"{path}: empty table under {stack[-3][1]}")
                # the library group's name carries the corner: leave it out
                place = tuple(f"{k}:{n}" for k, n, _ in stack[1:-2]) + (
                    f"arc{timing['ordinal']}:{timing.get('related_pin', '')}:{timing['timing_type']}", kind)
                result[place] = min(float(n) for n in numbers)
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    return result


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_corner_order.py FOLDER TOP SLOW TYPICAL FAST")
    folder, top, *corners = sys.argv[1:]
    models = [arcs(f"{folder}/{top}__{corner}.lib") for corner in corners]
    slow, typical, fast = models
    if not slow:
        fail(f"no clock-to-output arc in the {corners[0]} model")
    for model, corner in zip(models[1:], corners[1:]):
        if set(model) != set(slow):
            fail(f"{corner} has {len(model)} clock-to-output tables, {corners[0]} {len(slow)}")
    misses = []
    ratios = []
    for place in sorted(slow):
        s, t, f = slow[place], typical[place], fast[place]
        ratios.append(f / s if s > 0 else 1.0)
        if not s > t > f:
            misses.append((place, s, t, f))
    for place, s, t, f in misses[:10]:
        print(f"handoff_read: corner order miss {'/'.join(place)}: "
              f"{corners[0]} {s:.4f} {corners[1]} {t:.4f} {corners[2]} {f:.4f} ns")
    if misses:
        fail(f"{len(misses)} of {len(slow)} clock-to-output tables not ordered slow > typical > fast")
    pins = {place[:-2] for place in slow}
    print(f"handoff_read: corner order, {len(slow)} clock-to-output tables on {len(pins)} outputs "
          f"ordered {corners[0]} > {corners[1]} > {corners[2]}, fast/slow at most {max(ratios):.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pin order table

Writes the signal pins of a placed DEF edge by edge, in order along each
edge (west and east bottom to top, south and north west to east), with the
layer, the shape and the place along the edge in um.

    pin_order.py DEF TABLE
"""

import re
import sys


def fail(message):
    print(f"pin_order: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py DEF TABLE")
    def_path, table_path = sys.argv[1:]
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    end = text.find("END PINS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{def_path} has no units, die area or PINS section")
    scale = float(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

    # Read each signal pin's shape and place
    pins = []
    for entry in text[start:end].split(";")[:-1]:
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name or "+ USE SIGNAL" not in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            fail(f"pin {name.group(1)} has no shape or place")
        if place.group(3) != "N":
            fail(f"pin {name.group(1)} stands in orientation {place.group(3)}")
        layer = shape.group(1)
        box = [int(value) for value in shape.groups()[1:]]
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = x + box[0], y + box[1], x + box[2], y + box[3]
        if left <= x_low:
            edge, along = "west", (bottom + top) / 2 - y_low
        elif right >= x_high:
            edge, along = "east", (bottom + top) / 2 - y_low
        elif bottom <= y_low:
            edge, along = "south", (left + right) / 2 - x_low
        elif top >= y_high:
            edge, along = "north", (left + right) / 2 - x_low
        else:
            fail(f"pin {name.group(1)} lies on no die edge")
        pins.append((edge, along / scale, name.group(1).replace("\\", ""), layer,
                     (right - left) / scale, (top - bottom) / scale))
    if not pins:
        fail(f"{def_path} has no signal pins")

    # Read the SRAM places, which anchor the pins to the floorplan
    srams = []
    for match in re.finditer(r"- (g_link\\?\[(\d+)\\?\]\S*u_macro) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        srams.append((int(match.group(2)), (int(match.group(3)) - x_low) / scale,
                      (int(match.group(4)) - y_low) / scale, match.group(5)))
    if len(srams) != 8:
        fail(f"found {len(srams)} SRAMs in {def_path}, expected 8")

    # Write the table edge by edge
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
    with open(table_path, "w") as table:
        table.write("# Signal pins by edge, in order along it, from the placed layout\n")
        table.write(f"# {def_path} (die {(x_high - x_low) / scale:.2f} x {(y_high - y_low) / scale:.2f} um),\n")
        table.write("# written by scripts/pin_order.py\n")
        table.write(f"die {(x_high - x_low) / scale:.3f} {(y_high - y_low) / scale:.3f}\n")
        table.write("# link x_um y_um orientation\n")
        for link, x, y, orientation in sorted(srams):
            table.write(f"sram {link} {x:.3f} {y:.3f} {orientation}\n")
        table.write("# edge name layer along_um width_um height_um\n")
        for edge, along, name, layer, width, height in pins:
            table.write(f"{edge} {name} {layer} {along:.3f} {width:.3f} {height:.3f}\n")
    counts = {edge: sum(1 for pin in pins if pin[0] == edge) for edge in order}
    print("pin_order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    print(f"pin_order: PASS, {len(pins)} pins written to {table_path}")


if __name__ == "__main__":
    main()

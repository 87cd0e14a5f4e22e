# Read-back of the GDS

import sys

import pya

# Layers of met1 to met5 in the kit's GDS map, with their pin datatype
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16


def fail(message):
    print(f"handoff_read: {message}")
    sys.exit(1)


try:
    layout = pya.Layout()
    layout.read(gds)
except Exception as error:
    fail(f"GDS {gds} unreadable: {error}")

tops = [cell.name for cell in layout.top_cells()]
if top not in tops:
    fail(f"GDS {gds} has no top cell {top}, only {', '.join(tops) or 'none'}")
cell = layout.cell(top)
box = cell.dbbox()
if box.empty():
    fail(f"GDS {gds} has an empty {top}")
print(f"handoff_read: GDS {gds.split('/')[-1]}, top cell {top}, {layout.cells()} cells, "
      f"{box.width():.2f} x {box.height():.2f} um")

# Count the pin shapes of the top cell on each metal
counts = []
for name, number in METALS.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    shapes = 0 if index is None else cell.shapes(index).size()
    counts.append(f"{name} {shapes}")
print(f"handoff_read: GDS pin shapes ({PIN_DATATYPE}): {', '.join(counts)}")

"""Power by unit and by kind of cell from a sign-off instance report

Usage: python3 scripts/power_by_unit.py INSTANCES.tsv [INSTANCES.tsv ...]

Sums each report's total power (mW) by unit (the first level of the
instance name, links folded together) and by kind of cell (flops, clock
tree cells and gates, other logic, SRAMs), and prints one column for each
report. Cells that synthesis names by number count as "logic and clock
tree" under no unit.
"""
import csv
import re
import sys
from collections import defaultdict

KINDS = ("flops", "clock", "logic", "SRAMs")


def kind_of(cell):
    cell = cell.replace("sky130_fd_sc_hd__", "")
    if "sram" in cell:
        return "SRAMs"
    if re.match(r"s?e?df|dfx|dl(x|r)", cell):
        return "flops"
    if re.match(r"clk(buf|inv|dlybuf)|s?dlclkp", cell):
        return "clock"
    if re.match(r"fill|tap|decap|diode", cell):
        return None
    return "logic"


def unit_of(name):
    name = re.sub(r"\[\d+\]", "[*]", name.replace("\\", ""))
    parts = name.split(".")
    if len(parts) == 1:
        return "numbered cells"
    if parts[0].startswith("g_link"):
        return ".".join(parts[:2])
    if parts[0] == "u_register_file" and parts[1].startswith(("g_link", "u_event")):
        return ".".join(parts[:2])
    return parts[0]


def read(path):
    units = defaultdict(float)
    kinds = defaultdict(float)
    counts = defaultdict(int)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            kind = kind_of(row["cell"])
            if kind is None:
                continue
            power = float(row["total_w"]) * 1e3
            units[unit_of(row["instance"])] += power
            kinds[kind] += power
            counts[kind] += 1
    return units, kinds, counts


def main(paths):
    if not paths:
        sys.exit(__doc__)
    reports = [read(path) for path in paths]
    print("kind\t" + "\t".join(paths))
    for kind in KINDS:
        print(kind + "\t" + "\t".join(f"{k[kind]:.2f} ({c[kind]})" for _, k, c in reports))
    print("all\t" + "\t".join(f"{sum(k.values()):.2f}" for _, k, _ in reports))
    names = sorted({u for units, _, _ in reports for u in units}, key=lambda u: -reports[0][0].get(u, 0.0))
    print("\nunit\t" + "\t".join(paths))
    for name in names:
        print(name + "\t" + "\t".join(f"{units.get(name, 0.0):.2f}" for units, _, _ in reports))


if __name__ == "__main__":
    main(sys.argv[1:])

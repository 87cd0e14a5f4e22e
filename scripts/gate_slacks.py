"""Worst setup and hold slack at the clock gates' enable pins

Usage: python3 scripts/gate_slacks.py SIGNOFF_FOLDER

Reads the sign-off's timing tables (timing/MODE/CORNER/sta.tsv) and prints,
for each mode and corner, the worst setup and hold slack at an enable
(GATE) pin of a clock gate, with its endpoint and start.
"""
import glob
import os
import sys


def main(folder):
    tables = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"gate_slacks: no timing tables under {folder}")
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        worst = {}
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or not fields[5].endswith("/GATE"):
                continue
            check, slack = fields[2], float(fields[4])
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, fields[5], fields[6])
        if not worst:
            sys.exit(f"gate_slacks: no clock gate enable in {table}")
        for check, (slack, end, start) in sorted(worst.items()):
            print(f"gate_slacks: {mode} {corner} {check} {slack:+.3f} ns at {end} from {start}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "")

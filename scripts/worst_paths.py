#!/usr/bin/env python3
"""Worst paths of a sign-off timing run

Reads the endpoint slacks that the sign-off's timing step writes for one
mode and corner (its sta.tsv) and lists the worst ones, one line each.

    worst_paths.py STA_TSV max|min COUNT
"""

import sys


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("max", "min"):
        print("worst_paths: usage: worst_paths.py STA_TSV max|min COUNT")
        sys.exit(1)
    table, kind, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

    paths = []
    with open(table) as rows:
        for number, row in enumerate(rows, 1):
            fields = row.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) != 7:
                print(f"worst_paths: FAIL: {table} line {number}: {len(fields)} fields, expected 7")
                sys.exit(1)
            paths.append((float(fields[4]), fields[2], fields[6], fields[5]))
    if not paths:
        print(f"worst_paths: FAIL: {table}: no {kind} slack read")
        sys.exit(1)

    paths.sort()
    print(f"{len(paths)} endpoints, {kind} slacks, worst {count}:")
    print(f"{'slack (ns)':>10}  {'check':<9}  startpoint -> endpoint")
    for slack, check, start, end in paths[:count]:
        print(f"{slack:>10.4f}  {check:<9}  {start} -> {end}")


if __name__ == "__main__":
    main()

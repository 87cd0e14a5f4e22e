#!/usr/bin/env python3
"""Compare the release databases of two build folders.

Usage: compare_builds.py BUILD OTHER FILE...

Each FILE is a path inside both build folders. A GDS file (.gds) is compared
record by record with the creation and modification dates of its library
and structure headers (BGNLIB, BGNSTR) zeroed, since the stream writer puts
the time of writing there; every other file is compared byte for byte.
Prints one line a file and exits 1 if any file is missing or differs.
"""

import hashlib
import os
import struct
import sys

DATED_RECORDS = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def gds_digest(path):
    """SHA-256 of a GDS stream's records with header dates zeroed."""
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length = struct.unpack(">H", data[position:position + 2])[0]
        if length == 0:
            # padding after ENDLIB
            if data[position:].strip(b"\0"):
                raise ValueError(f"data after a zero-length record at byte {position}")
            break
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        record = data[position:position + length]
        if record[2:4] in DATED_RECORDS:
            record = record[:4] + b"\0" * (length - 4)
        digest.update(record)
        position += length
        records += 1
    if records == 0:
        raise ValueError("no records")
    return digest.hexdigest(), records


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), os.path.getsize(path)


def main():
    if len(sys.argv) < 4:
        print("compare_builds: usage: compare_builds.py BUILD OTHER FILE...")
        return 1
    build, other, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    differ = 0
    for name in files:
        paths = [os.path.join(build, name), os.path.join(other, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"compare_builds: MISSING {name}: {', '.join(missing)}")
            differ += 1
            continue
        gds = name.endswith(".gds")
        try:
            results = [gds_digest(path) if gds else file_digest(path) for path in paths]
        except ValueError as error:
            print(f"compare_builds: UNREADABLE {name}: {error}")
            differ += 1
            continue
        (first, size), (second, _) = results
        how = f"{size} records, header dates aside" if gds else f"{size} bytes"
        if first == second:
            print(f"compare_builds: same {name} ({how}, sha256 {first[:16]})")
        else:
            print(f"compare_builds: DIFFERENT {name} (sha256 {first[:16]} and {second[:16]})")
            differ += 1
    if differ:
        print(f"compare_builds: FAIL {differ} of {len(files)} files missing or different")
        return 1
    print(f"compare_builds: PASS {len(files)} files the same in {build} and {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

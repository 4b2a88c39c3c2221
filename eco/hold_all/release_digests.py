#!/usr/bin/env python3
"""Digests of the release views that an ECO builds on.

GDS files carry the time at which they were written in their BGNLIB and
BGNSTR records, so those two records' dates are zeroed before hashing and a
rebuilt GDS compares equal when every other byte is. Other files are hashed
as they are. --write makes the list, --check compares the build with it.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--release", default="1.2")
    args = parser.parse_intermixed_args()

    if args.write:
        lines = [f"# Release {args.release} views under the ECO, written by eco/hold_all/release_digests.py --write",
                 "# (GDS dates zeroed)"]
        lines += [f"{digest(name)}  {name}" for name in args.files]
        Path(args.list).write_text("\n".join(lines) + "\n")
        return 0

    failed = 0
    for line in Path(args.list).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        expected, name = line.split()
        if not Path(name).exists():
            print(f"FAIL  {name}: missing")
            failed += 1
            continue
        found = digest(name)
        if found == expected:
            print(f"pass  {name}: equal to release {args.release}")
        else:
            print(f"FAIL  {name}: {found[:16]} against release {args.release}'s {expected[:16]}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

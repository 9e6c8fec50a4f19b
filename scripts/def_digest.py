#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path

HEADER = ["configuration", "run", "sha256"]


def read_table(path):
    if not path.exists():
        return []
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        sys.exit(f"def digest: {path} does not begin with the header {','.join(HEADER)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or len(row[2]) != 64 or any(c not in "0123456789abcdef" for c in row[2]):
            sys.exit(f"def digest: {path} line {number} not understood: {','.join(row)}")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--configuration", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--record", metavar="RUN", help="write the digest as this record run's")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"def digest: no DEF {args.def_file}")
    digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
    rows = read_table(args.table)

    if args.record:
        rows = [row for row in rows if row[0] != args.configuration] + [[args.configuration, args.record, digest]]
        with args.table.open("w", newline="") as handle:
            csv.writer(handle, lineterminator="\n").writerows([HEADER] + sorted(rows))
        print(f"def digest: {args.configuration} {digest} recorded as run {args.record}")
        return 0

    recorded = [row for row in rows if row[0] == args.configuration]
    if not recorded:
        print(f"def digest: FAIL no record run of {args.configuration} in {args.table}")
        return 1
    configuration, run, expected = recorded[0]
    if digest != expected:
        print(f"def digest: FAIL {args.def_file} is {digest}, record run {run} of {configuration} {expected}")
        return 1
    print(f"def digest: pass, {args.def_file} equals record run {run} of {configuration} ({digest[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

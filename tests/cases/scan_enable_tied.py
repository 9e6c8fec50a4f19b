#!/usr/bin/env python3
"""Writes a copy of the stitched netlist in which the first synchronizer stage has its scan enable tied low."""

import re
import sys

FLOP = re.compile(r"^ (sky130_fd_sc_hd__sdf\w+) (\\\S*sync\S*\.meta\S*)\s+\((.*?)\);\n", re.M | re.S)


def tie(text):
    """The netlist with SCE of the first synchronizer stage on 1'b0, and that flop's name."""
    match = FLOP.search(text)
    if not match:
        raise SystemExit("no scan flop of a synchronizer's first stage in the netlist")
    body = match.group(0)
    tied, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", body)
    if count != 1:
        raise SystemExit(f"{match.group(2)} has {count} SCE connections")
    return text[:match.start()] + tied + text[match.end():], match.group(2)[1:]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_enable_tied.py GOOD_NETLIST BAD_NETLIST")
    text, flop = tie(open(sys.argv[1]).read())
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"{flop}: SCE tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())

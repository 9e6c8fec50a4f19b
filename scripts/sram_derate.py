#!/usr/bin/env python3
"""Delay ratios of the sky130hd corners to tt, read from the kit's own Liberty files at like slew and load.

The SRAM macro has a typical view only, so the 90 MHz grade scales its arcs by these ratios: the late derate at ss
takes at least the largest ss/tt ratio of the cells below, and the early derate at ff at most the smallest ff/tt ratio.
"""
import argparse
import bisect
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
ARCS = (("dfxtp_1", "Q"), ("dfxtp_4", "Q"), ("dfrtp_1", "Q"), ("sdfrtp_1", "Q"), ("sdfrtp_2", "Q"), ("buf_4", "X"),
        ("buf_8", "X"), ("mux2_1", "X"), ("a22o_1", "X"))
POINTS = ((0.05, 0.002), (0.1, 0.005), (0.1, 0.02), (0.3, 0.05))


def table(text, cell, pin, kind):
    start = text.find(f'cell ("sky130_fd_sc_hd__{cell}")')
    if start < 0:
        raise SystemExit(f"sram derate: cell {cell} not found")
    pin_at = text.find(f'pin ("{pin}")', start)
    kind_at = text.find(kind, pin_at)
    if pin_at < 0 or kind_at < 0:
        raise SystemExit(f"sram derate: {kind} of {cell}/{pin} not found")
    match = re.search(r'index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);',
                      text[kind_at:kind_at + 6000], re.S)
    if not match:
        raise SystemExit(f"sram derate: {kind} table of {cell}/{pin} not understood")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def interpolate(slews, loads, rows, slew, load):
    i = min(max(bisect.bisect(slews, slew) - 1, 0), len(slews) - 2)
    j = min(max(bisect.bisect(loads, load) - 1, 0), len(loads) - 2)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    arguments = parser.parse_args()

    texts = {}
    for corner in CORNERS:
        path = os.path.join(arguments.lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.exists(path):
            raise SystemExit(f"sram derate: {path} not found")
        texts[corner] = open(path).read()

    print("arc          slew (ns)  load (pF)     ss      tt      ff   ss/tt   ff/tt")
    slow, fast = [], []
    for cell, pin in ARCS:
        for slew, load in POINTS:
            delay = {corner: sum(interpolate(*table(texts[corner], cell, pin, kind), slew, load)
                                 for kind in ("cell_rise", "cell_fall")) / 2 for corner in CORNERS}
            slow.append(delay["ss_100C_1v60"] / delay["tt_025C_1v80"])
            fast.append(delay["ff_n40C_1v95"] / delay["tt_025C_1v80"])
            print(f"{cell + '/' + pin:12} {slew:9.2f} {load:10.3f} {delay['ss_100C_1v60']:7.3f} "
                  f"{delay['tt_025C_1v80']:7.3f} {delay['ff_n40C_1v95']:7.3f} {slow[-1]:7.3f} {fast[-1]:7.3f}")
    print(f"largest ss/tt {max(slow):.3f}, smallest ff/tt {min(fast):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

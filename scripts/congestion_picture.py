#!/usr/bin/env python3
"""Draw the global router's congestion report over the die and macros of a DEF, as a PNG made by ImageMagick."""
import argparse
import re
import subprocess
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the layout, for the die and the macros")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = [(float(x) / units, float(y) / units) for x, y in
          re.findall(r"sky130_sram_2kbyte_1rw1r_32x512_8 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)]

# overflow of each gcell, summed over its edges and both directions
overflow = defaultdict(int)
entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     open(arguments.report).read())
for capacity, usage, x1, y1, x2, y2 in entries:
    overflow[(float(x1), float(y1), float(x2), float(y2))] += int(usage) - int(capacity)
total = sum(overflow.values())

scale = arguments.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
margin_top = 30
margin_bottom = 40


def point(x, y):
    return f"{x * scale:.1f},{margin_top + height - y * scale:.1f}"


lines = [f"viewbox 0 0 {arguments.width} {height + margin_top + margin_bottom}", "fill white",
         f"rectangle 0,0 {arguments.width},{height + margin_top + margin_bottom}",
         "stroke black", "fill none", f"rectangle {point(die[0], die[3])} {point(die[2], die[1])}",
         "fill #e8e8e8"]
for x, y in macros:
    lines.append(f"rectangle {point(x, y + 416.54)} {point(x + 683.1, y)}")
lines.append("stroke none")
for (x1, y1, x2, y2), excess in overflow.items():
    shade = "#ffb000" if excess <= 2 else "#ff5000" if excess <= 6 else "#c00000"
    grow = 2.0 / scale
    lines.append(f"fill {shade}")
    lines.append(f"rectangle {point(x1 - grow, y2 + grow)} {point(x2 + grow, y1 - grow)}")
lines += ["fill black", "font DejaVu-Sans", "font-size 16", f"text 8,20 '{arguments.title}'", "font-size 12",
          f"text 8,{height + margin_top + 18} 'gcells over capacity: {len(overflow):,}, tracks over: {total:,}; "
          "orange up to 2, red up to 6, dark red more'"]

subprocess.run(["magick", "mvg:-", "-depth", "8", "-define", "png:exclude-chunks=date,time", "-set", "comment",
                f"drawn by scripts/congestion_picture.py from {arguments.report.split('/')[-1]}", arguments.out],
               input="\n".join(lines).encode(), check=True)
print(f"{arguments.out}: {len(overflow)} gcells, {total} tracks over capacity")

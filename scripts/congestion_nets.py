#!/usr/bin/env python3
"""Count, for the gcells over capacity in a global router's congestion report, how many of them each net's route
guides cross, and sum the counts by the kind of cell that drives the net (the instance name without its number, for
nets driven from an X or Y pin), so that the nets that fill a crowded channel can be named."""
import argparse
import collections
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--guide", required=True, help="route guides written by the global router")
parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the routed nets, for their drivers")
parser.add_argument("--gcell", type=float, default=6.9, help="gcell pitch in um")
parser.add_argument("--top", type=int, default=15, help="kinds to list")
arguments = parser.parse_args()

entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     open(arguments.report).read())
if not entries:
    raise SystemExit(f"{arguments.report}: no gcell over capacity could be read")
hot = {(round(float(x1) * 1000), round(float(y1) * 1000)) for _, _, x1, y1, _, _ in entries}
pitch = round(arguments.gcell * 1000)

crossings = collections.Counter()
guides = re.findall(r"^(\S+)\n\(\n(.*?)\n\)", open(arguments.guide).read(), re.S | re.M)
if not guides:
    raise SystemExit(f"{arguments.guide}: no route guide could be read")
for name, body in guides:
    cells = set()
    for line in body.split("\n"):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"{arguments.guide}: line not understood: {line}")
        x1, y1, x2, y2 = (int(value) for value in fields[:4])
        for x in range(x1, x2, pitch):
            for y in range(y1, y2, pitch):
                if (x, y) in hot:
                    cells.add((x, y))
    if cells:
        crossings[name] = len(cells)

# the driver of each net: the instance whose X or Y pin it reaches
text = open(arguments.def_file).read()
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not nets_section:
    raise SystemExit(f"{arguments.def_file}: no NETS section")
drivers = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);", nets_section.group(1), re.S | re.M):
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        if pin in ("X", "Y"):
            drivers[name.replace("\\", "")] = instance
            break

kinds = collections.Counter()
for name, count in crossings.items():
    instance = drivers.get(name.replace("\\", ""), "")
    kinds[re.sub(r"_?\d+$", "", instance) if instance else "(other driver)"] += count
total = sum(kinds.values())
print(f"{len(hot)} gcells over capacity, {len(crossings)} nets cross them, {total} crossings")
for kind, count in kinds.most_common(arguments.top):
    print(f"{count:8d} {100.0 * count / total:5.1f}%  {kind}")

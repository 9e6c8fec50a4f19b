#!/usr/bin/env python3
"""Writes a copy of an ECO plan whose status flop, a spare of drive 1, also drives the inputs of the spare gates of
the farthest islands, so that the ECO stage must fail on the slew of that net."""

import re
import sys

plan, spares_def, copy = sys.argv[1:]
text = open(plan).read()
used = set(re.search(r"set eco1_spares \{([^}]*)\}", text).group(1).split())
flop = re.search(r"\{(\S+) Q eco1_sat_status\}", text).group(1)
island = flop.split("_")[1]

# the inputs of free spare nand2 cells of islands other than the flop's, a dozen of them
loads = []
for name in re.findall(r"^\s*-\s+(spare_\S+_nand2_\d+_\d+)\s", open(spares_def).read(), re.M):
    if name not in used and name.split("_")[1] != island:
        loads.append(name)
loads = sorted(loads)[-12:]
if len(loads) < 12:
    sys.exit("eco1 weak branch case: too few free spares")
extra = "".join(f"  {{{name} A eco1_sat_status}}\n" for name in loads)
text = text.replace("set eco1_connections {\n", "set eco1_connections {\n" + extra, 1)
spare_list = re.search(r"set eco1_spares \{([^}]*)\}", text).group(1)
text = text.replace(f"set eco1_spares {{{spare_list}}}", f"set eco1_spares {{{spare_list} {' '.join(loads)}}}")
open(copy, "w").write(text)
print(f"eco1 weak branch case: {flop} drives {len(loads)} more inputs, from {loads[0]} to {loads[-1]}")

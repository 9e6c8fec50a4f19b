#!/usr/bin/env python3
"""List the spare cells nearest to an instance or a point of a placed or routed etr DEF."""

import argparse
import collections
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
FLOP = re.compile(r"__s?e?df")


def fail(message):
    sys.exit(f"nearest spares: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{path} is not a DEF with units, a die area and components")
    micron = int(units.group(1))
    corners = [(int(x) / micron, int(y) / micron) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, y in corners), min(y for x, y in corners), max(x for x, y in corners), max(y for x, y in corners))

    cells = {}
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = (int(place.group(1)) / micron, int(place.group(2)) / micron) if place else None
        cells[plain(name)] = (master, location)

    # the nets on each spare's pins, to tell its ties and whether its output is in use
    pins = collections.defaultdict(dict)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for statement in nets.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            net, rest = found.groups()
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                if instance.startswith("spare_"):
                    pins[instance][pin] = plain(net)
    return box, cells, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s).)*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                               re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def centre(cell, sizes):
    master, (x, y) = cell
    width, height = sizes.get(master, (0.0, 0.0))
    return (x + width / 2, y + height / 2)


def kind_of(master):
    return re.sub(r"_\d+$", "", master.removeprefix(PREFIX))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spares_of(cells, path):
    spares = {name: cell for name, cell in cells.items()
              if name.startswith("spare_") and cell[1] is not None and kind_of(cell[0]) != "conb"}
    if not spares:
        fail(f"no spare cells (spare_*) in {path}")
    return spares


def island_of(name):
    return name.split("_")[1]


def nearest(arguments, box, cells, pins, sizes):
    if arguments.instance:
        cell = cells.get(plain(arguments.instance))
        if cell is None:
            fail(f"no instance {arguments.instance} in {arguments.def_file}")
        if cell[1] is None:
            fail(f"instance {arguments.instance} is not placed in {arguments.def_file}")
        point = centre(cell, sizes)
        origin = f"{arguments.instance} ({kind_of(cell[0])}) at {point[0]:.2f} {point[1]:.2f}"
    else:
        point = tuple(arguments.point)
        if not (box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]):
            fail(f"point {point[0]:g} {point[1]:g} lies outside the die ({box[0]:g} {box[1]:g} to {box[2]:g} {box[3]:g})")
        origin = f"point {point[0]:.2f} {point[1]:.2f}"

    spares = spares_of(cells, arguments.def_file)
    kinds = collections.defaultdict(list)
    for name, cell in spares.items():
        if any(pin in OUTPUT_PINS for pin in pins.get(name, {})):
            continue
        location = centre(cell, sizes)
        kinds[kind_of(cell[0])].append((distance(point, location), name, cell[0], location))
    wanted = arguments.kind or sorted(kinds)
    unknown = [kind for kind in wanted if kind not in kinds]
    if unknown:
        fail(f"no free spare of kind {', '.join(unknown)}; the kinds are {', '.join(sorted(kinds))}")

    print(f"nearest free spares to {origin}, Manhattan distance")
    print(f"  {'kind':<8} {'um':>8}  {'spare':<28} {'cell':<28} {'x':>9} {'y':>9}")
    for kind in wanted:
        for length, name, master, location in sorted(kinds[kind])[:arguments.count]:
            print(f"  {kind:<8} {length:8.1f}  {name:<28} {master:<28} {location[0]:9.2f} {location[1]:9.2f}")


def coverage(arguments, cells, sizes):
    spares = spares_of(cells, arguments.def_file)
    islands = collections.defaultdict(list)
    flops_of = collections.defaultdict(list)
    for name, cell in spares.items():
        islands[island_of(name)].append(centre(cell, sizes))
        if FLOP.search(cell[0]):
            flops_of[island_of(name)].append(centre(cell, sizes))
    middles = {island: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for island, points in islands.items()}
    flops = [(name, centre(cell, sizes)) for name, cell in cells.items()
             if not name.startswith("spare_") and cell[1] is not None and FLOP.search(cell[0])]
    if not flops:
        fail(f"no flop in {arguments.def_file}")
    reach = []
    for name, point in flops:
        island_distance = min(distance(point, middle) for middle in middles.values())
        flop_distance = min(distance(point, location) for locations in flops_of.values() for location in locations)
        reach.append((island_distance, flop_distance, name))
    worst = max(reach)
    worst_flop = max(reach, key=lambda item: item[1])
    print(f"spare coverage of {len(flops)} flops by {len(islands)} islands, Manhattan distance")
    print(f"  to the middle of the nearest island: at most {worst[0]:.1f} um ({worst[2]}), "
          f"{sum(1 for item in reach if item[0] > arguments.reach)} flops beyond {arguments.reach:g} um")
    print(f"  to the nearest spare flop: at most {worst_flop[1]:.1f} um ({worst_flop[2]}), "
          f"{sum(1 for item in reach if item[1] > arguments.reach)} flops beyond {arguments.reach:g} um")


# the liberty groups of the cells named, with their area, pins, leakage states and flop reset
def read_liberty(path, masters):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    unit = re.search(r'leakage_power_unit\s*:\s*"([^"]+)"', text)
    cells = {}
    for master in masters:
        start = text.find(f'cell ("{master}")')
        if start < 0:
            fail(f"{path} has no cell {master}")
        depth = 0
        index = text.index("{", start)
        for end in range(index, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:end]
        states = [(float(value), when) for value, when in
                  re.findall(r'leakage_power \(\) \{\s*value\s*:\s*([\d.eE+-]+);\s*when\s*:\s*"([^"]+)";', body)]
        functions = dict(re.findall(r'pin \("(\w+)"\) \{[^{}]*?function\s*:\s*"([^"]+)"', body))
        clear = re.search(r'clear\s*:\s*"([^"]+)"', body)
        cells[master] = {
            "area": float(re.search(r"area\s*:\s*([\d.]+);", body).group(1)),
            "default": float(re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+);", body).group(1)),
            "states": states,
            "functions": functions,
            "clear": clear.group(1) if clear else None,
        }
    return (unit.group(1) if unit else "?"), cells


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s!&|()^]+", expression):
        fail(f"cannot read the Liberty expression {expression!r}")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"values[{word.group(1)!r}]", expression)
    python = python.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    return bool(eval(python, {"values": values}))


def summary(arguments, cells, pins):
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    if not spares:
        fail(f"no spare cells (spare_*) in {arguments.def_file}")
    # each spare's name gives the cell that it was made as, so a repair that resized one shows here
    for name, cell in sorted(spares.items()):
        made = re.fullmatch(r"spare_[^_]+_(.+)_\d+", name)
        expected = "conb_1" if made and made.group(1) == "tie" else made.group(1) if made else None
        if cell[0] != PREFIX + str(expected):
            fail(f"{name} is a {cell[0]}, not the {PREFIX}{expected} that its name gives")
    unit, library = read_liberty(arguments.liberty, sorted({cell[0] for cell in spares.values()}))

    # a tie net is one that a conb_1 of the island drives from its LO or HI pin
    tie_value = {}
    for name, cell in spares.items():
        if kind_of(cell[0]) == "conb":
            for pin, net in pins.get(name, {}).items():
                tie_value[net] = 0 if pin == "LO" else 1
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in spares.items():
        entry = library[cell[0]]
        values = {}
        for pin, net in pins.get(name, {}).items():
            if pin not in OUTPUT_PINS and kind_of(cell[0]) != "conb":
                if net not in tie_value:
                    fail(f"{name}/{pin} is on {net}, which no spare tie cell drives")
                values[pin] = tie_value[net]
        if entry["clear"] is not None:
            if not evaluate(entry["clear"], values):
                fail(f"{name} is not held in reset, so its state is unknown")
            values["IQ"] = 0
            values["IQ_N"] = 1
        for pin, function in entry["functions"].items():
            values[pin] = int(evaluate(function, values))
        matching = [value for value, when in entry["states"]
                    if all(name in values for name in re.findall(r"\w+", when)) and evaluate(when, values)]
        leakage = matching[0] if len(matching) == 1 else entry["default"]
        row = rows[cell[0]]
        row[0] += 1
        row[1] += entry["area"]
        row[2] += leakage
    print(f"spare cells of {arguments.def_file}, leakage at the tied state from {arguments.liberty}")
    print(f"  {'cell':<28} {'count':>6} {'area um2':>10} {'leakage ' + unit:>14}")
    for master in sorted(rows):
        count, area, leakage = rows[master]
        print(f"  {master:<28} {count:6d} {area:10.1f} {leakage:14.3f}")
    total = [sum(row[index] for row in rows.values()) for index in range(3)]
    print(f"  {'total':<28} {total[0]:6d} {total[1]:10.1f} {total[2]:14.3f}")
    print(f"  islands {len({island_of(name) for name in spares})}")

    # the block's own cells, each at its Liberty's state average, since their states follow the workload
    others = collections.Counter(cell[0] for name, cell in cells.items()
                                 if not name.startswith("spare_") and cell[0].startswith(PREFIX)
                                 and not re.search(r"__(fill|decap|tapvpwrvgnd)_", cell[0]))
    unit, block = read_liberty(arguments.liberty, sorted(others))
    area = sum(count * block[master]["area"] for master, count in others.items())
    leakage = sum(count * block[master]["default"] for master, count in others.items())
    print(f"  other standard cells without fill, decap and taps: {sum(others.values())} cells, {area:.1f} um2, "
          f"{leakage:.3f} {unit}")
    print(f"  spare share: {100 * total[1] / (area + total[1]):.2f}% of the area, "
          f"{100 * total[2] / (leakage + total[2]):.2f}% of the leakage")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell sizes, so that locations are cell middles")
query = parser.add_mutually_exclusive_group(required=True)
query.add_argument("--instance")
query.add_argument("--point", nargs=2, type=float, metavar=("X", "Y"))
query.add_argument("--coverage", action="store_true", help="distance from every flop to the nearest island")
query.add_argument("--summary", action="store_true", help="count, area and leakage of the spares")
parser.add_argument("--kind", action="append", help="nand2, nor2, and2, or2, inv, mux2, buf or sdfrtp")
parser.add_argument("--count", type=int, default=2)
parser.add_argument("--reach", type=float, default=200.0)
parser.add_argument("--liberty", help="Liberty file for --summary")
arguments = parser.parse_args()
if arguments.summary and not arguments.liberty:
    fail("--summary needs --liberty")

die_box, components, spare_pins = read_def(arguments.def_file)
lef_sizes = read_lef_sizes(arguments.lef)
if arguments.coverage:
    coverage(arguments, components, lef_sizes)
elif arguments.summary:
    summary(arguments, components, spare_pins)
else:
    nearest(arguments, die_box, components, spare_pins, lef_sizes)

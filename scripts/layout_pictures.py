import argparse
import collections
import os
import statistics

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--stem", required=True)
parser.add_argument("--changed-nets", help="nets that a metal-only change routed again, one name a line")
arguments = parser.parse_args()

tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
tech.readLiberty(arguments.liberty)
design = Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

CLOCK_PORTS = ["clk_core", "clk_smp", "clk_rd", "scan_clk"]
BUFFER_KINDS = [
    ("clock_trunk_", "trunk buffer"),
    ("clock_scan_", "scan clock repeater"),
    ("clock_delay_", "delay buffer"),
    ("clock_region_delay_", "delay buffer"),
    ("clock_edge_", "edge buffer"),
]
INVERTER_KINDS = [
    ("clock_trunk_", "trunk inverter"),
    ("clock_post_", "post or head inverter"),
    ("clock_head_", "post or head inverter"),
    ("clock_stem_", "stem inverter"),
    ("clock_branch_", "branch inverter"),
    ("clock_leaf_", "leaf inverter"),
]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def port_centre(port):
    box = port.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]


def is_gate(master):
    return "dlclkp" in master.getName()


def region_of(gate):
    return gate.getName().split(".")[0]


def kind_of(inst):
    master = inst.getMaster()
    if is_gate(master):
        return "regional clock gate"
    if "mux" in master.getName():
        return "clock mux"
    if design.isInverter(master):
        for prefix, kind in INVERTER_KINDS:
            if inst.getName().startswith(prefix):
                return kind
        return "other inverter"
    if design.isBuffer(master):
        for prefix, kind in BUFFER_KINDS:
            if inst.getName().startswith(prefix):
                return kind
        return "other buffer"
    return "other clock cell"


# clock network, traced from the clock ports through every cell that passes a clock
clock_kind = {}
clock_region = {}
upstream = {}
sinks = []
edges = []


def walk(net, driver, region, port):
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        if master.isBlock() or design.isSequential(master):
            sinks.append((inst, term, region))
            edges.append((driver, term, region, "sink"))
            continue
        # antenna diodes on a clock net have no output and pass no clock
        if not any(output.isOutputSignal() for output in signal_terms(inst)):
            continue
        edges.append((driver, term, region, "cell"))
        if inst.getName() in clock_kind:
            continue
        clock_kind[inst.getName()] = kind_of(inst)
        upstream[inst.getName()] = driver
        below = region
        if is_gate(master):
            below = region_of(inst)
        elif "mux" in master.getName() and port != "scan_clk":
            below = port
        clock_region[inst.getName()] = below
        for output in signal_terms(inst):
            if output.isOutputSignal() and output.getNet() is not None:
                walk(output.getNet(), inst, below, port)


port_location = {}
for port_name in CLOCK_PORTS:
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise SystemExit(f"layout pictures: clock port {port_name} not found")
    port_location[port_name] = port_centre(port)
    walk(port.getNet(), port_name, port_name, port_name)

gates = sorted((block.findInst(name) for name, kind in clock_kind.items() if kind == "regional clock gate"),
               key=region_of)
if not gates:
    raise SystemExit("layout pictures: no regional clock gate found on the clock nets")

# the trunk is every clock cell on the way from a port to a gate or a mux, and the named trunk stages
trunk = set()
for name, kind in clock_kind.items():
    if kind in ("regional clock gate", "clock mux", "trunk buffer", "trunk inverter", "scan clock repeater"):
        trunk.add(name)
        driver = upstream[name]
        while not isinstance(driver, str) and driver.getName() not in trunk:
            trunk.add(driver.getName())
            driver = upstream[driver.getName()]

# units: the top-level instance name, and for cells named by synthesis the unit of the registers they feed
logic = []
macros = []
spares = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.append(inst)
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    elif inst.getName() not in clock_kind and signal_terms(inst):
        logic.append(inst)

unit = {}
for inst in logic + macros:
    if "." in inst.getName():
        unit[inst.getName()] = inst.getName().split(".")[0]

# nets with many loads (scan enable, resets, constants) tell nothing of a unit and are left out
fanout_limit = 24
for rounds in range(200):
    found = {}
    for inst in logic:
        if inst.getName() in unit:
            continue
        votes = collections.Counter()
        for term in signal_terms(inst):
            net = term.getNet()
            if net is None or not term.isOutputSignal() or net.getITermCount() > fanout_limit + 1:
                continue
            for load in net.getITerms():
                if load.getInst().getName() in unit and not load.isOutputSignal():
                    votes[unit[load.getInst().getName()]] += 1
        if votes:
            found[inst.getName()] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

# cells that feed only ports take the unit of their drivers
for rounds in range(50):
    found = {}
    for inst in logic:
        if inst.getName() in unit:
            continue
        votes = collections.Counter()
        for term in signal_terms(inst):
            net = term.getNet()
            if net is None or not term.isInputSignal():
                continue
            for source in net.getITerms():
                if source.isOutputSignal() and source.getInst().getName() in unit:
                    votes[unit[source.getInst().getName()]] += 1
        if votes:
            found[inst.getName()] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)


# drawing, in ImageMagick's vector format at a multiple of the final size
PALETTE = [
    "#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#9a6324",
    "#469990", "#800000", "#808000", "#000075", "#bfef45", "#e377c2", "#ffe119", "#8080ff",
    "#ff9896", "#98df8a",
]
UNASSIGNED = "#c8c8c8"
BACKGROUND_CELL = "#e4e4e4"
SCAN_COLOUR = "#911eb4"


class Picture:
    def __init__(self, width, title, legend_rows, oversample=2):
        self.factor = oversample
        self.margin = 10
        self.scale = (width - 2 * self.margin) / ((die.xMax() - die.xMin()) / micron)
        self.width = width
        self.top = 30 if title else self.margin
        self.layout_height = (die.yMax() - die.yMin()) / micron * self.scale
        self.legend_top = self.top + self.layout_height + self.margin + 12
        self.height = int(self.legend_top + legend_rows * 18) if legend_rows else int(self.legend_top - 12)
        self.items = []
        self.placed = []
        if title:
            self.text(self.margin, 20, title, 15, weight="bold")

    def x(self, um):
        return self.margin + (um - die.xMin() / micron) * self.scale

    def y(self, um):
        return self.top + self.layout_height - (um - die.yMin() / micron) * self.scale

    def draw(self, fill, stroke, width, shape, points, opacity=1.0, dash=None):
        f = self.factor
        coordinates = " ".join(f"{x * f:.2f},{y * f:.2f}" for x, y in points)
        # the opacities go ahead of the colours, because the renderer paints a 'none' fill black when they follow
        self.items.append(
            f"fill-opacity {opacity}\nstroke-opacity {opacity}\nfill {fill}\nstroke {stroke}\n"
            f"stroke-width {width * f:.2f}\nstroke-dasharray {dash if dash else 'none'}\n{shape} {coordinates}"
        )

    def box(self, box, fill, stroke="none", width=0.0):
        corners = [(self.x(box.xMin() / micron), self.y(box.yMax() / micron)),
                   (self.x(box.xMax() / micron), self.y(box.yMin() / micron))]
        self.draw(fill, stroke, width, "rectangle", corners)

    def line(self, start, end, colour, width, opacity=1.0, dash=None):
        points = [(self.x(start[0]), self.y(start[1])), (self.x(end[0]), self.y(end[1]))]
        self.draw("none", colour, width, "line", points, opacity, dash)

    def marker(self, point, shape, fill, size, stroke="black"):
        self.symbol(self.x(point[0]), self.y(point[1]), shape, fill, size, stroke)

    def symbol(self, x, y, shape, fill, size, stroke):
        half = size / 2
        if shape == "square":
            self.draw(fill, stroke, 0.6, "rectangle", [(x - half, y - half), (x + half, y + half)])
        elif shape == "circle":
            self.draw(fill, stroke, 0.6, "circle", [(x, y), (x + half, y)])
        elif shape == "diamond":
            self.draw(fill, stroke, 0.6, "polygon", [(x, y - half), (x + half, y), (x, y + half), (x - half, y)])
        elif shape == "triangle":
            self.draw(fill, stroke, 0.6, "polygon", [(x, y - half), (x + half, y + half), (x - half, y + half)])
        elif shape == "dot":
            self.draw(fill, "none", 0, "circle", [(x, y), (x + half, y)])
        elif shape == "ring":
            self.draw("none", stroke, 1.6, "circle", [(x, y), (x + half, y)])
        elif shape == "medium":
            self.draw("none", fill, 1.8, "line", [(x - half, y), (x + half, y)])
        elif shape == "line":
            self.draw("none", fill, 2.5, "line", [(x - half, y), (x + half, y)])
        elif shape == "thin":
            self.draw("none", fill, 1.0, "line", [(x - half, y), (x + half, y)])
        elif shape == "dash":
            self.draw("none", fill, 1.5, "line", [(x - half, y), (x + half, y)], dash="3 2")
        else:
            self.draw(fill, "none", 0, "rectangle", [(x - half, y - 3), (x + half, y + 3)])

    def text(self, x, y, words, size, anchor="start", weight="normal", colour="black", halo=False):
        f = self.factor
        font = "DejaVu-Sans-Bold" if weight == "bold" else "DejaVu-Sans"
        quoted = words.replace("\\", "\\\\").replace("'", "\\'")
        outline = f"stroke white\nstroke-width {3 * f}\ntext {x * f:.2f},{y * f:.2f} '{quoted}'\n" if halo else ""
        self.items.append(
            f"fill-opacity 1\nstroke-opacity 1\nfill {colour}\nfont {font}\nfont-size {size * f}\n"
            f"text-anchor {anchor}\nstroke-dasharray none\n{outline}stroke none\ntext {x * f:.2f},{y * f:.2f} '{quoted}'"
        )

    # a label inside the layout moves away from its point until it overlaps no earlier label
    def label(self, point, words, size, side, weight="bold"):
        x, y = self.x(point[0]), self.y(point[1])
        width = 0.66 * size * len(words)
        for step in range(12):
            shift = 1.1 * size * step
            if side == "west":
                anchor, left, base = "start", x + 7, y + size / 2 - shift
            elif side == "east":
                anchor, left, base = "end", x - 7 - width, y + size / 2 - shift
            elif side == "south":
                anchor, left, base = "start", x + 4, y - 6 - shift
            else:
                anchor, left, base = "start", x + 4, y + size + 6 + shift
            area = (left, base - size, left + width, base + 2)
            if not any(area[0] < other[2] and other[0] < area[2] and area[1] < other[3] and other[1] < area[3]
                       for other in self.placed):
                break
        self.placed.append(area)
        self.text(x - 7 if anchor == "end" else left, base, words, size, anchor, weight, halo=True)

    def legend(self, entries, columns):
        column_width = (self.width - 2 * self.margin) / columns
        for index, (shape, fill, label) in enumerate(entries):
            if not label:
                continue
            column, row = index % columns, index // columns
            x = self.margin + column * column_width
            y = self.legend_top + row * 18
            self.symbol(x + 6, y - 4, shape, fill, 10, "#404040")
            self.text(x + 16, y, label, 12)

    def note(self, row, words):
        self.text(self.margin, self.legend_top + row * 18, words, 12, colour="#404040")

    def write(self, path):
        f = self.factor
        with open(path, "w") as drawing:
            drawing.write(f"viewbox 0 0 {self.width * f} {self.height * f}\n")
            drawing.write(f"fill white\nrectangle 0,0 {self.width * f},{self.height * f}\n")
            drawing.write("\n".join(self.items))
            drawing.write("\n")


def side_of(point):
    distances = {
        "west": point[0] - die.xMin() / micron,
        "east": die.xMax() / micron - point[0],
        "south": point[1] - die.yMin() / micron,
        "north": die.yMax() / micron - point[1],
    }
    return min(distances, key=distances.get)


def outline(picture, with_labels, label_size=13):
    picture.box(die, "none", "#606060", 1.0)
    for inst in macros:
        picture.box(inst.getBBox(), "#f4f4f4", "#303030", 1.2)
        if with_labels:
            x, y = picture.x(centre(inst)[0]), picture.y(centre(inst)[1])
            words = inst.getName().split(".")[0]
            half = 0.35 * label_size * len(words)
            picture.placed.append((x - half, y + 5 - label_size, x + half, y + 7))
            picture.text(x, y + 5, words, label_size, "middle", "bold")


# pins, grouped and labelled by the part of their name before the first underscore
def pins(picture):
    groups = collections.defaultdict(list)
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        point = port_centre(port)
        picture.marker(point, "square", "#303030", 2.5, "none")
        groups[port.getName().split("_")[0]].append(point)
    for stem, points in sorted(groups.items()):
        if len(points) < 4:
            continue
        point = (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))
        picture.label(point, f"{stem}_*", 11, side_of(point))


def rows(entries, columns=4):
    return (len(entries) + columns - 1) // columns


# cells by unit; units of fewer than 50 cells share one colour
counts = collections.Counter(unit.get(inst.getName(), "") for inst in logic)
named = sorted((name for name in set(unit.values()) if counts[name] >= 50),
               key=lambda name: (name.rstrip("0123456789"), name))
small_units = sorted(name for name in set(unit.values()) if counts[name] < 50)
# the strongest colours go to the largest units
by_size = sorted(named, key=lambda name: -counts[name]) + small_units[:1]
colour = {name: PALETTE[index % len(PALETTE)] for index, name in enumerate(by_size)}
for name in small_units:
    colour[name] = colour[small_units[0]]

entries = [("bar", colour[name], f"{name} ({counts[name]:,})") for name in named]
if small_units:
    stem = os.path.commonprefix(small_units) + "*" if len(small_units) > 1 else small_units[0]
    entries.append(("bar", colour[small_units[0]], f"{stem} ({sum(counts[name] for name in small_units)})"))
entries.append(("bar", "#000000", f"clock cells ({len(clock_kind):,})"))
if counts[""]:
    entries.append(("bar", UNASSIGNED, f"no unit found ({counts['']:,})"))


def cells_by_unit(picture):
    for inst in logic:
        picture.box(inst.getBBox(), colour.get(unit.get(inst.getName()), UNASSIGNED))
    for name in clock_kind:
        picture.box(block.findInst(name).getBBox(), "#000000")


picture = Picture(800, f"{arguments.title}: standard cells by unit", rows(entries) + 1)
cells_by_unit(picture)
outline(picture, True)
pins(picture)
picture.legend(entries, 4)
picture.note(rows(entries), "Cells named by synthesis or repair take the unit of the registers that they feed.")
picture.write(f"{arguments.stem}_units.mvg")

small = Picture(320, "", 0, oversample=4)
cells_by_unit(small)
outline(small, False)
small.write(f"{arguments.stem}_small.mvg")

# spare islands over the units, each marked at the middle of its cells, with the area that it serves
islands = collections.defaultdict(list)
for inst in spares:
    islands[inst.getName().split("_")[1]].append(inst)
if islands:
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / micron ** 2
    spare_entries = entries + [("square", "#000000", f"spare island ({len(islands)}, {len(spares):,} cells)"),
                               ("none", "#ffffff", ""), ("none", "#ffffff", "")]
    spare_entries = [entry for entry in spare_entries if not entry[2].startswith("clock cells")]
    picture = Picture(800, f"{arguments.title}: spare islands over the units", rows(spare_entries) + 1)
    for inst in logic:
        picture.box(inst.getBBox(), colour.get(unit.get(inst.getName()), UNASSIGNED))
    outline(picture, True)
    pins(picture)
    for name, members in sorted(islands.items()):
        middle = (statistics.mean(centre(inst)[0] for inst in members), statistics.mean(centre(inst)[1] for inst in members))
        for inst in members:
            picture.box(inst.getBBox(), "#000000")
        picture.marker(middle, "square", "#000000", 7, "white")
    picture.legend(spare_entries, 4)
    picture.note(rows(spare_entries),
                 f"Every island holds the same mix of {len(spares) // len(islands)} cells, {spare_area:,.0f} um2 in all.")
    picture.write(f"{arguments.stem}_spares.mvg")

# a metal-only change: the spares that it took into use and the wires of the nets that it routed again
def wire_segments(net):
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            last = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(value / micron for value in decoder.getPoint()[:2])
            if last is not None and point != last:
                segments.append((last, point))
            last = point
    return segments


if arguments.changed_nets:
    with open(arguments.changed_nets) as listing:
        names = listing.read().split()
    changed = [block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]")) for name in names]
    missing = [name for name, net in zip(names, changed) if net is None]
    if missing or not names:
        raise SystemExit(f"layout pictures: {arguments.changed_nets} names no net, or nets that the DEF lacks: "
                         f"{' '.join(missing[:5])}")
    in_use = [inst for inst in spares if "conb" not in inst.getMaster().getName()
              and any(term.getNet() is not None and term.isOutputSignal() for term in signal_terms(inst))]
    new_nets = [net for net in changed if net.getName().startswith("eco1_")]
    eco_entries = [("square", "#d62728", f"spare cell in use ({len(in_use)})"),
                   ("bar", "#1f77b4", f"new net ({len(new_nets)})"),
                   ("bar", "#ff7f0e", f"existing net routed again ({len(changed) - len(new_nets)})"),
                   ("bar", BACKGROUND_CELL, "other cells")]
    picture = Picture(800, f"{arguments.title}: spare cells in use and nets routed again", rows(eco_entries) + 1)
    for inst in logic:
        picture.box(inst.getBBox(), BACKGROUND_CELL)
    outline(picture, True)
    pins(picture)
    for net in changed:
        colour = "#1f77b4" if net in new_nets else "#ff7f0e"
        for start, end in wire_segments(net):
            picture.line(start, end, colour, 1.6)
    for inst in in_use:
        picture.marker(centre(inst), "square", "#d62728", 7)
    picture.legend(eco_entries, 4)
    picture.note(rows(eco_entries), "Wires are drawn as routed; the clock leaf, reset and tie nets that gained or lost "
                 "a pin are among the existing nets.")
    picture.write(f"{arguments.stem}_eco.mvg")

# flops and SRAM clock pins by clock region
REGION_COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#9a6324",
                  "#469990", "#808000", "#000075", "#800000"]
regions = [region_of(gate) for gate in gates] + [port for port in CLOCK_PORTS if port != "scan_clk"]
region_colour = {name: REGION_COLOURS[index % len(REGION_COLOURS)] for index, name in enumerate(regions)}
region_colour["scan_clk"] = SCAN_COLOUR


def region_label(name):
    return f"{name}, ungated" if name == "clk_core" else name


flop_count = collections.Counter()
pin_count = collections.Counter()
for inst, term, region in sinks:
    if inst.getMaster().isBlock():
        pin_count[region] += 1
    else:
        flop_count[region] += 1


def region_entry(name):
    text = f"{region_label(name)}, {flop_count[name]:,}"
    return ("bar", region_colour[name], text + (f" + {pin_count[name]}" if pin_count[name] else ""))


entries = [region_entry(name) for name in regions]
entries.append(("triangle", "#ffffff", "regional clock gate"))
entries.append(("circle", "#ffffff", "SRAM clock pin"))
entries.append(("bar", BACKGROUND_CELL, "other cells"))
picture = Picture(800, f"{arguments.title}: flops by clock region", rows(entries) + 1)
for inst in logic:
    picture.box(inst.getBBox(), BACKGROUND_CELL)
outline(picture, True)
for inst, term, region in sinks:
    if inst.getMaster().isBlock():
        found, x, y = term.getAvgXY()
        picture.marker((x / micron, y / micron), "circle", region_colour[region], 7)
    else:
        picture.box(inst.getBBox(), region_colour[region])
for gate in gates:
    picture.marker(centre(gate), "triangle", region_colour[region_of(gate)], 12)
for gate in gates:
    picture.label(centre(gate), region_of(gate), 11, "west")
picture.legend(entries, 4)
picture.note(rows(entries), "Each region is counted in flops, with its SRAM clock pins after the plus sign.")
picture.write(f"{arguments.stem}_clock_regions.mvg")

# clock trunk and local trees, each net drawn from its driver to every load
KIND_STYLE = {
    "clock mux": ("diamond", 12),
    "regional clock gate": ("triangle", 12),
    "trunk buffer": ("square", 6),
    "trunk inverter": ("square", 7),
    "scan clock repeater": ("square", 6),
    "post or head inverter": ("square", 6),
    "stem inverter": ("circle", 5),
    "delay buffer": ("diamond", 7),
    "edge buffer": ("diamond", 7),
    "other buffer": ("square", 4),
    "other inverter": ("circle", 4),
    "branch inverter": ("dot", 3.5),
    "leaf inverter": ("dot", 2.5),
    "other clock cell": ("diamond", 8),
}
DRAW_ORDER = ["leaf inverter", "branch inverter", "other inverter", "other buffer", "other clock cell", "delay buffer",
              "edge buffer", "stem inverter", "post or head inverter", "scan clock repeater", "trunk buffer",
              "trunk inverter", "clock mux", "regional clock gate"]
# with some 700 branches and leaves their nets would hide the trunk, so they are drawn thin and faint
LIGHT_KINDS = ("branch inverter", "leaf inverter")


def location(end):
    if isinstance(end, str):
        return port_location[end]
    if hasattr(end, "getAvgXY"):
        found, x, y = end.getAvgXY()
        return (x / micron, y / micron)
    return centre(end)


# trunk cells are black and scan_clk cells purple, whatever their kind; gates and muxes show their region
def fill_of(name):
    kind = clock_kind[name]
    if kind in ("regional clock gate", "clock mux") or name not in trunk:
        return region_colour.get(clock_region[name], "#ffffff")
    return SCAN_COLOUR if clock_region[name] == "scan_clk" else "#000000"


# a tap is the net of the last trunk stage ahead of a gate, past any delay buffer, and it is marked at the
# south-west corner of its gates, where the gates were placed from
tap_gates = collections.defaultdict(list)
for gate in gates:
    driver = upstream[gate.getName()]
    while not isinstance(driver, str) and clock_kind[driver.getName()] not in ("trunk inverter", "trunk buffer"):
        driver = upstream[driver.getName()]
    if not isinstance(driver, str):
        tap_gates[driver.getName()].append(centre(gate))
taps = {}
for name, points in tap_gates.items():
    words = name.removeprefix("clock_trunk_").rstrip("0123456789").rstrip("_")
    corner = (min(point[0] for point in points), min(point[1] for point in points))
    taps[corner] = f"{words} tap" if words.isalpha() else "tap"

drawn = collections.Counter(clock_kind.values())
entries = [("line", "#000000", "trunk net"),
           ("dash", SCAN_COLOUR, "scan_clk net to the muxes"),
           ("medium", "#808080", "head and stem net"),
           ("thin", "#a0a0a0", "branch and leaf net")]
if taps:
    entries.append(("ring", "#000000", "tap"))
entries.append(("square", "#ffffff", "clock port"))
for kind in reversed(DRAW_ORDER):
    if drawn[kind]:
        shape, size = KIND_STYLE[kind]
        sample = {"trunk buffer": "#000000", "trunk inverter": "#000000", "scan clock repeater": SCAN_COLOUR}.get(
            kind, "#ffffff" if shape != "dot" else "#808080")
        entries.append((shape, sample, f"{kind} ({drawn[kind]})"))
entries.extend([("none", "#ffffff", "")] * (-len(entries) % 4))
entries.extend(region_entry(name)[:2] + (region_label(name),) for name in regions)

picture = Picture(800, f"{arguments.title}: clock trunk and local trees", rows(entries) + 1)
outline(picture, True, 12)
for driver, term, region, kind in edges:
    if kind == "sink":
        picture.line(location(driver), location(term), region_colour[region], 0.25, 0.3)
for light in (True, False):
    for driver, term, region, kind in edges:
        name = term.getInst().getName()
        if kind == "cell" and name not in trunk and (clock_kind[name] in LIGHT_KINDS) == light:
            if light:
                picture.line(location(driver), centre(term.getInst()), region_colour[region], 0.5, 0.5)
            else:
                picture.line(location(driver), centre(term.getInst()), region_colour[region], 1.8)
for driver, term, region, kind in edges:
    if kind == "cell" and term.getInst().getName() in trunk:
        scan = region == "scan_clk"
        picture.line(location(driver), centre(term.getInst()), SCAN_COLOUR if scan else "#000000",
                     1.4 if scan else 2.4, dash="5 3" if scan else None)
for layer in DRAW_ORDER:
    for name, kind in clock_kind.items():
        if kind == layer:
            shape, size = KIND_STYLE[kind]
            picture.marker(centre(block.findInst(name)), shape, fill_of(name), size)
for point in taps:
    picture.marker(point, "ring", "#000000", 22)
for name, point in port_location.items():
    picture.marker(point, "square", "#ffffff", 8)
    picture.label(point, name, 11, side_of(point))
for point, words in taps.items():
    picture.label(point, words, 11, "north")
for gate in gates:
    picture.label(centre(gate), region_of(gate), 10, "west", weight="normal")
picture.legend(entries, 4)
picture.note(rows(entries), "Cells and nets below a gate or a mux take its region's colour, and a ring marks each tap "
             "at the south-west corner of its gates.")
picture.write(f"{arguments.stem}_clock_trunk.mvg")

print(f"layout pictures: {len(logic)} cells, {len(logic) - counts['']} with a unit, {len(clock_kind)} clock cells, "
      f"{len(sinks)} clock sinks, {len(gates)} gates, {len(spares)} spare cells in {len(islands)} islands")
for kind, count in sorted(drawn.items()):
    print(f"  {kind}: {count}")

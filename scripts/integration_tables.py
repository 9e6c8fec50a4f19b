#!/usr/bin/env python3
"""Write the pin, supply strap and scan chain tables of doc/integration.rst from a run's abstract and routed DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checker, read_config, read_def  # noqa: E402

EDGES = ["west", "north", "east", "south"]
SUPPLIES = ("VPWR", "VGND")


def read_abstract(path):
    """Outline, and the direction and rectangles of every pin of the abstract, in microns."""
    size = None
    pins = {}
    pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = {"INPUT": "in", "OUTPUT": "out"}.get(words[1], words[1].lower())
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *(float(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None:
        raise SystemExit(f"{path}: no SIZE line")
    return size, pins


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, size):
    """Signal pins of each edge in order along it, with runs of one bus at an even pitch joined into one row."""
    along = defaultdict(list)
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, size)
        if edge is None:
            raise SystemExit(f"pin {name} does not touch the outline")
        width = shape[3] - shape[1] if edge in ("north", "south") else shape[4] - shape[2]
        depth = shape[4] - shape[2] if edge in ("north", "south") else shape[3] - shape[1]
        along[edge].append({"name": name, "direction": pin["direction"], "layer": shape[0],
                            "position": position, "shape": (width, depth)})

    rows = {}
    for edge in EDGES:
        runs = []
        for pin in sorted(along[edge], key=lambda entry: entry["position"]):
            base, index = split_name(pin["name"])
            run = runs[-1] if runs else None
            if (run and index is not None and run["base"] == base and run["index"] == index - 1
                    and pin["layer"] == run["layer"] and pin["direction"] == run["direction"]):
                run["steps"].append(pin["position"] - run["last"])
                run.update(index=index, last=pin["position"])
                continue
            runs.append({"base": base, "index": index, "first_index": index, "direction": pin["direction"],
                         "layer": pin["layer"], "shape": pin["shape"], "first": pin["position"],
                         "last": pin["position"], "steps": []})
        rows[edge] = runs
    return rows


def port_label(run):
    if run["first_index"] is None:
        return run["base"]
    if not run["steps"]:
        return f"{run['base']}[{run['first_index']}]"
    return f"{run['base']}[{run['first_index']}] to [{run['index']}]"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def pin_tables(pins, size, note):
    rows = pin_rows(pins, size)
    lines = [note, ""]
    for edge in EDGES:
        measured = "y" if edge in ("west", "east") else "x"
        table = []
        for run in rows[edge]:
            position = f"{run['first']:.2f}"
            step = ""
            if run["steps"]:
                position += f" to {run['last']:.2f}"
                low, high = min(run["steps"]), max(run["steps"])
                step = f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"
            table.append([f"``{port_label(run)}``", run["direction"], run["layer"], position, step])
        lines.append(f"{edge.capitalize()} edge ({measured} of each pin's centre):")
        lines.append("")
        lines.extend(list_table(["port", "dir", "layer", f"{measured} (um)", "step (um)"], table, [34, 8, 10, 28, 20]))
        lines.append("")
    shapes = sorted({(run["layer"], tuple(round(value, 2) for value in run["shape"]))
                     for runs in rows.values() for run in runs})
    lines.append("Every pin is one rectangle on the outline: "
                 + ", ".join(f"{width:.2f} um wide and {depth:.2f} um deep on {layer}"
                             for layer, (width, depth) in shapes) + ".")
    return lines


def supply_table(pins, size, note):
    table = []
    for net in SUPPLIES:
        shapes = pins.get(net, {}).get("shapes", [])
        if not shapes:
            raise SystemExit(f"the abstract has no {net} pin")
        layers = {shape[0] for shape in shapes}
        centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        widths = {round(shape[4] - shape[2], 3) for shape in shapes}
        starts = {shape[1] for shape in shapes}
        ends = {shape[3] for shape in shapes}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(starts) != 1 or len(ends) != 1 or len(steps) > 1:
            raise SystemExit(f"the {net} straps are not one set of equal, evenly spaced horizontal straps")
        table.append([net, layers.pop(), str(len(shapes)), f"{widths.pop():.2f}",
                      f"{steps.pop():.2f}" if steps else "", f"{centres[0]:.2f} to {centres[-1]:.2f}",
                      f"{starts.pop():.2f} to {ends.pop():.2f}"])
    return [note, ""] + list_table(["net", "layer", "straps", "width (um)", "pitch (um)", "y of centres (um)",
                                    "x extent (um)"], table)


def chain_table(def_file, settings, pins, size, note):
    design = read_def(def_file)
    checker = Checker(design, settings, {}, {})
    checker.check_chains()
    if checker.failures:
        raise SystemExit("scan chains of the DEF: " + "; ".join(checker.failures))
    table = []
    for line in checker.lines:
        match = re.match(r"^chain (\d+): (\w+), (\d+) flops$", line)
        if not match:
            raise SystemExit(f"unread chain line: {line}")
        chain, domain, flops = match.groups()
        ends = []
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            edge, position = edge_of(pins[port]["shapes"][0], size)
            ends.append(f"{edge}, x {position:.2f}" if edge in ("north", "south") else f"{edge}, y {position:.2f}")
        table.append([chain, domain, f"{int(flops):,}", *ends])
    if len(table) != 6:
        raise SystemExit(f"{len(table)} chains found, not 6")
    return [note, ""] + list_table(["chain", "domain", "flops", "scan_in (um)", "scan_out (um)"], table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the routed block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same run")
    parser.add_argument("--config", default="flow/config.mk", help="flow config.mk")
    parser.add_argument("--variant", default="base", help="floorplan variant, a file of flow/variants")
    parser.add_argument("--flow-dir", default="build/flow", help="the variant's flow folder")
    parser.add_argument("--run", required=True, help="name of the run in runs/README.rst, such as r6")
    parser.add_argument("--out", default="doc", help="folder of the include files")
    parser.add_argument("--suffix", default="", help="added to each include file's stem, such as _etr90")
    arguments = parser.parse_args()

    size, pins = read_abstract(arguments.lef)
    settings = read_config(arguments.config, arguments.variant, arguments.flow_dir)
    note = (f".. generated by scripts/integration_tables.py from {os.path.basename(arguments.lef)} and "
            f"{os.path.basename(arguments.def_file)} of run {arguments.run}; do not edit")
    outputs = {
        f"integration_pins{arguments.suffix}.rst.inc": pin_tables(pins, size, note),
        f"integration_supplies{arguments.suffix}.rst.inc": supply_table(pins, size, note),
        f"integration_chains{arguments.suffix}.rst.inc": chain_table(arguments.def_file, settings, pins, size, note),
    }
    for name, lines in outputs.items():
        path = os.path.join(arguments.out, name)
        with open(path, "w") as target:
            target.write("\n".join(lines).rstrip() + "\n")
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

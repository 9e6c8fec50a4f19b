#!/usr/bin/env python3
"""Power of a sign-off run by unit and by clock region, from its instance table and the routed DEF."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

SUPPLY_USES = {"POWER", "GROUND"}
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")
PHYSICAL_CELLS = re.compile(r"__(fill|decap|tap|diode|fakediode)")
PASS_CELLS = re.compile(r"__(clk)?(buf|inv|mux2|dlygate|dlymetal|dlybuf|dlyinv|bufbuf|bufinv|clkdlybuf|clkdlyinv)")
SELECT_PINS = {"S", "S0", "S1"}
LAYOUT_BUFFERS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(load_slew|rebuffer|max_cap|max_length|wire|split|place)\d+$"), "repair buffers"),
]
UNIT_ORDER = ["u_bank", "u_corr", "u_front", "u_seq", "u_regs", "u_readout", "u_stream", "u_smp_fifo", "u_rec_fifo",
              "u_ingress", "u_rst", "spare cells in use", "logic without a unit", "clock gates and muxes",
              "clock buffers and inverters", "repair buffers", "hold buffers", "port buffers", "spare cells unused",
              "antenna, fill, tap and decap", "SRAM fixed"]


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Class of each macro, and the direction and use of each of its pins."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                cells[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return cells


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def groups(text, pattern):
    """Name and body of every Liberty group whose header matches pattern."""
    for match in re.finditer(pattern, text):
        yield match.group(1) if match.groups() else "", text[match.end() - 1:group_end(text, match.end() - 1)]


def table_value(group, slew):
    values = [float(v) for v in re.search(r'values\s*\(\s*"([^"]*)"', group).group(1).replace("\\", "").split(",")]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', group)
    if not index or len(values) == 1:
        return values[0]
    points = [float(v) for v in index.group(1).split(",")]
    if slew <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if slew <= x1:
            return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
    return values[-1]


def clock_pin_energies(path, wanted, slew):
    """Energy of one transition (pJ) at each clock pin of the cells wanted, the mean of rise and fall and of every
    condition, which is how the timer charges an input pin's internal power."""
    text = open(path, errors="replace").read()
    energies = {}
    for cell, body in groups(text, r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{'):
        if cell not in wanted:
            continue
        for pin, pin_body in groups(body, r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{'):
            if not re.search(r'\bclock\s*:\s*"?true"?', pin_body):
                continue
            samples = []
            for _, power in groups(pin_body, r"\binternal_power\s*\(\s*\)\s*\{"):
                tables = groups(power, r"\b(?:rise|fall)_power\s*\([^)]*\)\s*\{")
                edges = [table_value(table, slew) for _, table in tables]
                if edges:
                    samples.append(sum(edges) / len(edges))
            energies[(cell, pin)] = sum(samples) / len(samples) if samples else 0.0
    return energies


def read_def(path):
    """Cell of every component, direction of every port, and the pins on every net."""
    components = {}
    ports = {}
    nets = {}
    section = net = port = None
    connecting = False
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[unescape(words[1])] = words[2]
        elif section == "PINS":
            if words[0] == "-":
                port = unescape(words[1])
            found = re.search(r"\+ DIRECTION (\w+)", stripped)
            if port and found:
                ports[port] = found.group(1)
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = []
                connecting = True
                stripped = stripped[2 + len(words[1]):]
            if not connecting:
                continue
            if "+" in stripped or ";" in stripped:
                stripped = re.split(r"[+;]", stripped, maxsplit=1)[0]
                connecting = False
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                nets[net].append((unescape(instance), unescape(pin)))
    return components, ports, nets


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        found = pattern.match(line)
        if found:
            activity[unescape(found.group(1))] = float(found.group(2))
    return activity


def read_instances(path):
    """Power of every instance in mW."""
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            instances[fields["instance"]] = {
                "cell": fields["cell"],
                "internal": float(fields["internal_w"]) * 1e3,
                "switching": float(fields["switching_w"]) * 1e3,
                "leakage": float(fields["leakage_w"]) * 1e3,
                "total": float(fields["total_w"]) * 1e3,
            }
    return instances


def macro_fixed_mw(config_path):
    """power.macro_mw of a sign-off configuration and of the files it includes, the later file winning."""
    fixed = {}

    def load(path):
        data = tomllib.load(open(path, "rb"))
        for included in data.get("include", []):
            load(included)
        fixed.update(data.get("power", {}).get("macro_mw", {}))

    load(config_path)
    return fixed


def majority(labels):
    counts = Counter(label for label in labels if label)
    if not counts:
        return None
    best = max(counts.values())
    return min(label for label, count in counts.items() if count == best)


class Layout:
    def __init__(self, def_file, lefs, liberties, slew):
        self.cells = read_lefs(lefs)
        self.components, self.ports, nets = read_def(def_file)

        # clock pins from the LEF's USE CLOCK and, for macros whose LEF has none, from their Liberty
        used = set(self.components.values())
        self.energies = {}
        for path in liberties:
            self.energies.update(clock_pin_energies(path, used, slew))
        self.clock_pins = set(self.energies)
        for cell, data in self.cells.items():
            self.clock_pins |= {(cell, pin) for pin, info in data["pins"].items() if info["use"] == "CLOCK"}

        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if self.ports.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                info = self.cells.get(self.components[instance], {"pins": {}})["pins"].get(pin, {})
                if info.get("use") in SUPPLY_USES:
                    continue
                if info.get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append((pin, net))
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))

        self.trace_clocks()
        self.sequential = defaultdict(dict)
        for (instance, pin), region in self.sink_region.items():
            self.sequential[instance][pin] = region

    def is_clock_pin(self, instance, pin):
        return (self.components[instance], pin) in self.clock_pins

    def is_macro(self, instance):
        return self.cells.get(self.components[instance], {}).get("class", "").startswith("BLOCK")

    def is_physical(self, instance):
        cell = self.components[instance]
        kind = self.cells.get(cell, {}).get("class", "")
        return any(word in kind for word in PHYSICAL_CLASSES) or bool(PHYSICAL_CELLS.search(cell))

    def walk(self, clock, net):
        """Cells below a clock net, with the gate region that each lies behind (None above every gate), the clock
        pins reached, and whether the walk joined a clock traced before, as scan_clk does at the clock muxes."""
        found, gates, stops, others = {}, {}, {}, []
        joined = False
        stack = [(net, None)]
        while stack:
            current, region = stack.pop()
            for instance, pin in self.sinks.get(current, []):
                if instance == "PIN" or instance in found:
                    continue
                passes = bool(PASS_CELLS.search(self.components[instance])) and pin not in SELECT_PINS
                if instance in self.clock_cell:
                    joined = joined or passes or self.is_clock_pin(instance, pin)
                    continue
                outputs = self.outputs.get(instance, [])
                if self.is_clock_pin(instance, pin):
                    if any(output == "GCLK" for output, _ in outputs):
                        top = instance.split(".")[0]
                        name = (top[len("u_gate_"):] if top.startswith("u_gate_") else top).upper()
                        gates[instance] = name
                        found[instance] = (clock, name)
                        stack += [(output_net, name) for _, output_net in outputs]
                    else:
                        stops[(instance, pin)] = (clock, region)
                elif passes and len(outputs) == 1:
                    found[instance] = (clock, region)
                    stack.append((outputs[0][1], region))
                elif not self.is_physical(instance):
                    others.append(f"{instance}/{pin}")
        return found, gates, stops, others, joined

    def trace_clocks(self):
        """Region of every clock cell and clock pin: a gate's own region below it, and above the gates the clock's
        trunk where a cell leads to a gate, else the clock's ungated region."""
        self.clock_cell, self.gate_region, raw_sinks = {}, {}, {}
        self.clock_names, self.clock_as_data = [], []
        roots = [(pin, net) for net, (instance, pin) in self.driver.items() if instance == "PIN"]

        # the functional clocks first, so that scan_clk keeps only its own chain up to the muxes
        for port, net in sorted(roots, key=lambda root: (root[0] == "scan_clk", root[0])):
            found, gates, stops, others, joined = self.walk(port, net)
            if stops or gates or joined:
                self.clock_names.append(port)
                self.clock_as_data += others
                self.clock_cell.update(found)
                self.gate_region.update(gates)
                raw_sinks.update(stops)

        leads_to_gate = {}

        def reaches_gate(instance):
            if instance not in leads_to_gate:
                leads_to_gate[instance] = False
                for _, net in self.outputs.get(instance, []):
                    for sink, _ in self.sinks.get(net, []):
                        if sink in self.gate_region or (sink in self.clock_cell and self.clock_cell[sink][1] is None
                                                        and reaches_gate(sink)):
                            leads_to_gate[instance] = True
            return leads_to_gate[instance]

        gated = {clock for instance, (clock, _) in self.clock_cell.items() if instance in self.gate_region}
        self.cell_region = {}
        for instance, (clock, region) in self.clock_cell.items():
            if region is not None:
                self.cell_region[instance] = region
            elif clock not in gated:
                self.cell_region[instance] = clock
            else:
                self.cell_region[instance] = f"{clock} trunk" if reaches_gate(instance) else f"{clock} ungated"
        self.sink_region = {}
        for key, (clock, region) in raw_sinks.items():
            self.sink_region[key] = region or (clock if clock not in gated else f"{clock} ungated")

    def pin_region(self, instance, pin):
        """Region of a sequential cell, or of the macro port that a pin belongs to (dout1 and addr1 with clk1)."""
        regions = self.sequential.get(instance, {})
        if len(regions) == 1:
            return next(iter(regions.values()))
        digits = re.findall(r"\d+$", pin.split("[")[0])
        for clock_pin, region in sorted(regions.items()):
            if digits and clock_pin.endswith(digits[0]):
                return region
        return next(iter(sorted(regions.values())), None)

    def topological(self, members):
        """Members ordered after the members that drive them; a loop, if any, is broken at an arbitrary cell."""
        def drivers(instance):
            return [self.driver[net][0] for _, net in self.inputs[instance]
                    if net in self.driver and self.driver[net][0] in members]

        remaining = {instance: len(drivers(instance)) for instance in members}
        users = defaultdict(list)
        for instance in members:
            for source in drivers(instance):
                users[source].append(instance)
        ready = sorted(instance for instance, count in remaining.items() if count == 0)
        order = []
        placed = set()
        while len(order) < len(members):
            if not ready:
                ready.append(min(instance for instance in members if instance not in placed))
            instance = ready.pop()
            if instance in placed:
                continue
            placed.add(instance)
            order.append(instance)
            for user in users[instance]:
                remaining[user] -= 1
                if remaining[user] == 0 and user not in placed:
                    ready.append(user)
        return order

    def propagate(self, members, source_label, sink_label, forward_first):
        """A label for every member from the cells that drive it (forward) or that it drives (backward), by majority
        of its pins, with the other direction for the members left without one."""
        order = self.topological(members)
        labels = {}

        def forward():
            for instance in order:
                if labels.get(instance):
                    continue
                votes = []
                for _, net in self.inputs[instance]:
                    if net in self.driver:
                        source, pin = self.driver[net]
                        votes.append(labels.get(source) if source in members else source_label(source, pin))
                labels[instance] = majority(votes)

        def backward():
            for instance in reversed(order):
                if labels.get(instance):
                    continue
                votes = []
                for _, net in self.outputs[instance]:
                    for sink, pin in self.sinks.get(net, []):
                        votes.append(labels.get(sink) if sink in members else sink_label(sink, pin))
                labels[instance] = majority(votes)

        for step in ((forward, backward) if forward_first else (backward, forward)):
            step()
        return labels


def csv_table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{h}"' for h in header), ""]
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    return "\n".join(lines) + "\n"


def classify_units(layout):
    """The unit of every instance: the top instance name of registers and macros, rows of their own for the cells that
    the layout adds, and for logic the unit of the registers it feeds."""
    components = layout.components

    def layout_class(instance):
        if layout.is_physical(instance):
            return "antenna, fill, tap and decap"
        if instance in layout.clock_cell:
            return "clock gates and muxes" if instance in layout.gate_region or "mux" in components[instance] \
                else "clock buffers and inverters"
        for pattern, name in LAYOUT_BUFFERS:
            if pattern.match(instance):
                return name
        if instance.startswith("spare_"):
            driven = any(net in layout.driver and layout.driver[net][0] != "PIN"
                         and not components[layout.driver[net][0]].endswith("conb_1")
                         for _, net in layout.inputs[instance])
            return "spare cells in use" if driven else "spare cells unused"
        if instance.startswith("u_") and "." in instance:
            return instance.split(".")[0]
        return None

    units = {instance: layout_class(instance) for instance in components}
    members = {instance for instance, unit in units.items()
               if unit in (None, "repair buffers", "hold buffers", "port buffers")
               and instance not in layout.sequential}

    def named(instance, pin):
        unit = units.get(instance)
        if instance in layout.gate_region or not unit:
            return None
        return unit if unit.startswith("u_") or unit == "spare cells in use" else None

    labels = layout.propagate(members, named, named, forward_first=False)
    for instance, unit in units.items():
        if unit is None:
            units[instance] = labels.get(instance) or "logic without a unit"
    return units


def classify_regions(layout):
    """The clock region of every cell that has no clock pin and passes no clock: that of the registers driving it."""
    members = {instance for instance in layout.components
               if instance not in layout.cell_region and instance not in layout.sequential
               and not layout.is_physical(instance)}

    def region(instance, pin):
        return layout.pin_region(instance, pin) if instance in layout.sequential else None

    return layout.propagate(members, region, region, forward_first=True)


def structure_table(layout, logic_regions, title):
    rows = defaultdict(lambda: {"gate": "", "clock": 0, "flops": 0, "pins": 0, "logic": 0})
    for instance, region in layout.cell_region.items():
        rows[region]["clock"] += 1
        if instance in layout.gate_region:
            rows[region]["gate"] = instance
    for instance, pins in layout.sequential.items():
        if layout.is_macro(instance):
            for region in pins.values():
                rows[region]["pins"] += 1
        else:
            for region in set(pins.values()):
                rows[region]["flops"] += 1
    for instance, region in logic_regions.items():
        rows[region or "no region"]["logic"] += 1
    lines = [[name, entry["gate"], entry["clock"], entry["flops"], entry["pins"], entry["logic"]]
             for name, entry in sorted(rows.items(), key=lambda item: (not item[0].startswith("clk_core"),
                                                                       not item[1]["gate"], item[0]))]
    return csv_table(title, ["region", "gate", "clock cells", "flops", "macro clock pins", "logic cells"], lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/lp0", help="sign-off output folder of a power check")
    parser.add_argument("--def", dest="def_file", default="build/flow-eco1/etr.def")
    parser.add_argument("--config", default="signoff/etr_eco1.toml", help="sign-off configuration of the run")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the platform's and the SRAM's)")
    parser.add_argument("--liberty", nargs="*", help="tt Liberty of the cells and macros")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew at which flop clock pins are charged (ns)")
    parser.add_argument("--structure", action="store_true", help="only the regions of the DEF, without power")
    parser.add_argument("--out", default="build/lp-power/breakdown.rst")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram_root = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/sky130A/libs.ref/sky130_sram_macros"
    cell_lib = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
    lefs = arguments.lef or [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                             f"{sram_root}/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
    liberties = arguments.liberty or [f"{cell_lib}/sky130_fd_sc_hd__tt_025C_1v80.lib",
                                      f"{sram_root}/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]

    layout = Layout(arguments.def_file, lefs, liberties, arguments.slew)
    logic_regions = classify_regions(layout)
    if arguments.structure:
        text = structure_table(layout, logic_regions, f"Clock regions of {arguments.def_file}")
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        open(arguments.out, "w").write(text)
        print(text)
        return

    report = json.load(open(os.path.join(arguments.run, "report.json")))
    figure = {name: value["value"] if isinstance(value, dict) else value
              for name, value in report["checks"]["power"]["figures"].items()}
    instances = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    fixed_per_macro = macro_fixed_mw(arguments.config)
    differing = sorted(set(layout.components) ^ set(instances))
    if differing:
        sys.exit(f"power breakdown: FAIL, {len(differing)} instances differ between the DEF and instances.tsv, "
                 f"such as {differing[:3]}")
    units = classify_units(layout)

    # the fixed macro power is added once, whether instances.tsv holds it or not
    macros = sorted(instance for instance in layout.components if layout.is_macro(instance))
    fixed_of = {instance: fixed_per_macro.get(layout.components[instance], 0.0) for instance in macros}
    listed = sum(row["total"] for row in instances.values())
    signed_off = figure["power_mw"]
    if abs(listed - signed_off) <= 0.1:
        fixed_included = True
    elif abs(listed + sum(fixed_of.values()) - signed_off) <= 0.1:
        fixed_included = False
    else:
        print(f"power breakdown: FAIL, instances.tsv sums to {listed:.3f} mW and {listed + sum(fixed_of.values()):.3f}"
              f" mW with power.macro_mw, sign-off reports {signed_off:.3f} mW "
              f"(difference {listed + sum(fixed_of.values()) - signed_off:+.3f} mW)")
        sys.exit(1)
    fixed_total = 0.0 if fixed_included else sum(fixed_of.values())
    total = listed + fixed_total

    def clock_part(instance, pin):
        return layout.energies.get((layout.components[instance], pin), 0.0) * activity.get(f"{instance}.{pin}", 0.0) \
            * 1e-9

    # units
    unit_rows = defaultdict(lambda: {"cells": 0, "flops": 0, "total": 0.0})
    for instance, row in instances.items():
        entry = unit_rows[units[instance]]
        entry["cells"] += 1
        entry["flops"] += instance in layout.sequential and not layout.is_macro(instance)
        entry["total"] += row["total"]
    if fixed_total:
        unit_rows["SRAM fixed power (power.macro_mw)"]["total"] += fixed_total

    # regions
    columns = ("clock", "flop_clock", "flop_rest", "macro_clock", "other")
    region_rows = defaultdict(lambda: dict({"gate": "", "clock_cells": 0, "flops": 0, "pins": 0},
                                           **{column: 0.0 for column in columns}))
    macro_rows = []
    for instance, row in instances.items():
        if instance in layout.cell_region:
            entry = region_rows[layout.cell_region[instance]]
            entry["clock"] += row["total"]
            entry["clock_cells"] += 1
            if instance in layout.gate_region:
                entry["gate"] = instance
        elif layout.is_macro(instance):
            parts = {pin: (region, clock_part(instance, pin))
                     for pin, region in sorted(layout.sequential.get(instance, {}).items())}
            for region, part in parts.values():
                region_rows[region]["pins"] += 1
                region_rows[region]["macro_clock"] += part
            rest = row["total"] - sum(part for _, part in parts.values())
            region_rows["SRAM macros besides their clock pins"]["other"] += rest
            macro_rows.append((instance, parts, row, rest))
        elif instance in layout.sequential:
            regions = set(layout.sequential[instance].values())
            entry = region_rows[regions.pop() if len(regions) == 1 else "flops of several clocks"]
            part = sum(clock_part(instance, pin) for pin in layout.sequential[instance])
            entry["flops"] += 1
            entry["flop_clock"] += part
            entry["flop_rest"] += row["total"] - part
        elif layout.is_physical(instance):
            region_rows["antenna, fill, tap and decap"]["other"] += row["total"]
        else:
            region_rows[logic_regions.get(instance) or "no region (unused spares, ties)"]["other"] += row["total"]
    if fixed_total:
        region_rows["SRAM fixed power (power.macro_mw)"]["other"] += fixed_total
    for entry in region_rows.values():
        entry["total"] = sum(entry[column] for column in columns)

    unit_sum = sum(entry["total"] for entry in unit_rows.values())
    region_sum = sum(entry["total"] for entry in region_rows.values())
    for name, value in (("units", unit_sum), ("regions", region_sum)):
        if abs(value - signed_off) > 0.1:
            print(f"power breakdown: FAIL, the {name} add up to {value:.3f} mW, sign-off reports {signed_off:.3f} mW "
                  f"(difference {value - signed_off:+.3f} mW)")
            sys.exit(1)

    def share(value):
        return f"{100.0 * value / total:.1f}"

    def unit_key(name):
        for index, prefix in enumerate(UNIT_ORDER):
            if name.startswith(prefix):
                return (index, name)
        return (len(UNIT_ORDER), name)

    run_name = os.path.basename(os.path.normpath(arguments.run))
    text = []
    rows = [[name, entry["cells"] or "", entry["flops"] or "", f"{entry['total']:.3f}", share(entry["total"])]
            for name, entry in sorted(unit_rows.items(), key=lambda item: unit_key(item[0]))]
    rows.append(["total", sum(e["cells"] for e in unit_rows.values()), sum(e["flops"] for e in unit_rows.values()),
                 f"{unit_sum:.3f}", "100.0"])
    text.append(csv_table(f"Power by unit, run {run_name}, tt (mW)", ["unit", "cells", "flops", "mW", "%"], rows))

    def region_key(item):
        name, entry = item
        return (not name.startswith("clk_core"), not entry["gate"], name not in layout.clock_names, name)

    rows = []
    for name, entry in sorted(region_rows.items(), key=region_key):
        rows.append([name, entry["gate"], entry["clock_cells"] or "", entry["flops"] or "", entry["pins"] or ""]
                    + [f"{entry[column]:.3f}" for column in columns] + [f"{entry['total']:.3f}", share(entry["total"])])
    rows.append(["total", "", sum(e["clock_cells"] for e in region_rows.values()),
                 sum(e["flops"] for e in region_rows.values()), sum(e["pins"] for e in region_rows.values())]
                + [f"{sum(e[column] for e in region_rows.values()):.3f}" for column in columns]
                + [f"{region_sum:.3f}", "100.0"])
    text.append(csv_table(
        f"Power by clock region, run {run_name}, tt (mW)",
        ["region", "gate", "clock cells", "flops", "macro clock pins", "clock cells mW", "flop clock pins mW",
         "flops otherwise mW", "macro clock pins mW", "logic and other mW", "mW", "%"], rows))

    rows = []
    for instance, parts, row, rest in macro_rows:
        fixed = 0.0 if fixed_included else fixed_of[instance]
        rows.append([instance] + [value for pin in sorted(parts) for value in (
            parts[pin][0], f"{activity.get(f'{instance}.{pin}', 0.0) / 1e6:.2f}", f"{parts[pin][1]:.3f}")]
            + [f"{rest:.3f}", f"{fixed:.3f}", f"{row['total'] + fixed:.3f}"])
    pins = sorted({pin for _, parts, _, _ in macro_rows for pin in parts})
    text.append(csv_table(
        f"SRAM macros, run {run_name}, tt (mW)",
        ["macro"] + [f"{pin} {what}" for pin in pins for what in ("region", "transitions (M/s)", "mW")]
        + ["rest", "fixed", "mW"], rows))

    energy = sorted({(cell, pin, value) for (cell, pin), value in layout.energies.items()
                     if any(layout.components[m] == cell for m in macros)})
    notes = [
        f"Sign-off total {signed_off:.3f} mW. instances.tsv sums to {listed:.3f} mW and "
        + ("includes" if fixed_included else "does not include")
        + f" power.macro_mw ({', '.join(f'{cell} {mw} mW' for cell, mw in fixed_per_macro.items())}, "
        + f"{sum(fixed_of.values()):.3f} mW for {len(macros)} macros).",
        f"The units add up to {unit_sum:.3f} mW and the regions to {region_sum:.3f} mW.",
        "Sign-off groups: clock {:.3f}, sequential {:.3f}, combinational {:.3f}, macro {:.3f} mW.".format(
            figure.get("clock_power_mw", 0.0), figure.get("sequential_power_mw", 0.0),
            figure.get("combinational_power_mw", 0.0), figure.get("macro_power_mw", 0.0)),
        "Clock network traced from the ports: {} cells, {:.3f} mW. Flops: {:.3f} mW.".format(
            len(layout.cell_region), sum(instances[i]["total"] for i in layout.cell_region),
            sum(instances[i]["total"] for i in layout.sequential if not layout.is_macro(i))),
        "Macro clock pins, energy of one transition: "
        + ", ".join(f"{cell} {pin} {value:.4f} pJ" for cell, pin, value in energy) + ".",
        f"Flop clock pins are charged from the tt Liberty at a clock slew of {arguments.slew} ns.",
    ]
    if layout.clock_as_data:
        notes.append(f"Clock nets also reach {len(layout.clock_as_data)} pins that are neither clock pins nor "
                     f"buffer, inverter or mux inputs, such as {', '.join(layout.clock_as_data[:4])}.")
    text.append("\n".join(notes) + "\n")

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    open(arguments.out, "w").write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()

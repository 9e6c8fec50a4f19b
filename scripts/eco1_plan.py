#!/usr/bin/env python3
"""Plans the saturation-drop interrupt of release 1.3 on a routed etr database, as spare cells and connections.

Registers are found by name. Nets that the change reads are found by their function: every net whose value follows
from a few named registers alone is evaluated over all values of those registers, and one whose truth table equals
the wanted function, or its complement, is taken. Spares are taken from scripts/nearest_spares.py. The plan is
written as Tcl for flow/eco1.tcl, and as a table for the reader.
"""

import argparse
import itertools
import re
import subprocess
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO"}

# a driver of drive 1 counts as this much farther away, and a spare of drive 4 is taken over a nearer one of drive 2
# when it is at most this much farther
WEAK_DRIVER_UM = 300.0
STRONG_SPARE_UM = 100.0
STRENGTHEN_UM = 80.0

# drivers that a long new branch suits: buffers, inverters and flops, not a stack of three or four inputs
STRONG_CELLS = r"__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|s?dfrtp|s?dfstp|s?dfxtp)_\d+$"


def fail(message):
    sys.exit(f"eco1 plan: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    micron = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{path} has no components or nets")
    cells = {}
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        cells[plain(name)] = (master, (int(place.group(1)) / micron, int(place.group(2)) / micron) if place else None)
    pins = {}
    for statement in nets.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        net, rest = found.groups()
        pins[plain(net)] = [(plain(instance), pin)
                            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
    return cells, pins, text


def spare_def(text, pins, path):
    """A copy of the DEF with the spares and their nets alone, which the spare queries read quickly."""
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    spares = [statement.strip() for statement in text[start:end].split(";")[1:]
              if statement.strip().startswith("- spare_")]
    head = text[:start] + f"\nCOMPONENTS {len(spares)} ;\n" + "".join(f"    {item} ;\n" for item in spares) + "END COMPONENTS\n"
    nets = [(net, connections) for net, connections in pins.items()
            if any(instance.startswith("spare_") for instance, _ in connections)]
    lines = [head, f"NETS {len(nets)} ;"]
    for net, connections in nets:
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def read_liberty(path, masters):
    text = Path(path).read_text()
    library = {}
    for master in masters:
        start = text.find(f'cell ("{master}")')
        if start < 0:
            fail(f"{path} has no cell {master}")
        depth = 0
        for end in range(text.index("{", start), len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:end]
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        functions = {}
        inputs = set()
        for pin, pin_body in re.findall(r'pin \("(\w+)"\) \{(.*?)\n\s{8}\}', body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "input":
                inputs.add(pin)
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
            if function and direction and direction.group(1) == "output":
                functions[pin] = function.group(1)
        library[master] = (sequential, inputs, functions)
    return library


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s!&|()^]+", expression):
        fail(f"cannot read the Liberty expression {expression!r}")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"values[{word.group(1)!r}]", expression)
    return eval(python.replace("!", "~"), {"values": values})


class Netlist:
    def __init__(self, cells, pins, library):
        self.cells = cells
        self.pins = pins
        self.library = library
        self.tables = {}
        self.net_of = {}
        self.loads = {}
        for net, connections in pins.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append(instance)

    def register(self, pattern):
        """The one instance whose name, with its synthesis suffix, matches."""
        name = re.compile(re.escape(pattern) + r"(\$_\w+)?")
        found = [cell for cell in self.cells if cell.startswith(pattern) and name.fullmatch(cell)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return found[0]

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            fail(f"{instance}/{pin} is on no net")
        return net

    def driver(self, net):
        for instance, pin in self.pins.get(net, []):
            if pin in OUTPUT_PINS and instance != "PIN":
                return instance
        return None

    def weak(self, net):
        """Whether the net's driver is a cell of drive 1, which a new branch would slow past the slew limit."""
        drive = re.search(r"_(\d+)$", self.cells[self.driver(net)][0])
        return not drive or int(drive.group(1)) <= 1

    def functions_of(self, variables):
        """Every net that the named nets alone decide, as a truth table over all their values."""
        size = 1 << len(variables)
        full = (1 << size) - 1
        tables = {}
        for index, net in enumerate(variables):
            tables[net] = sum(1 << row for row in range(size) if row >> index & 1)
        for instance, (master, _) in self.cells.items():
            if master.endswith("conb_1"):
                for pin, value in (("HI", full), ("LO", 0)):
                    if (instance, pin) in self.net_of:
                        tables[self.net_of[(instance, pin)]] = value
        pending = list(variables)
        while pending:
            net = pending.pop()
            for instance in self.loads.get(net, []):
                master = self.cells[instance][0]
                entry = self.library.get(master)
                if entry is None or entry[0]:
                    continue
                _, inputs, functions = entry
                values = {}
                for pin in inputs:
                    source = self.net_of.get((instance, pin))
                    if source not in tables:
                        break
                    values[pin] = tables[source]
                else:
                    for pin, function in functions.items():
                        output = self.net_of.get((instance, pin))
                        if output is not None and output not in tables:
                            tables[output] = evaluate(function, values) & full
                            pending.append(output)
        return tables

    def find(self, variables, wanted, near):
        """The net whose function is the wanted one, nearest to a point, else its complement."""
        size = 1 << len(variables)
        full = (1 << size) - 1
        target = sum(1 << row for row in range(size)
                     if wanted(*[row >> index & 1 for index in range(len(variables))]))
        key = tuple(variables)
        if key not in self.tables:
            self.tables[key] = self.functions_of(variables)
        tables = self.tables[key]
        matches = []
        for net, table in tables.items():
            if net in variables or table not in (target, full ^ target):
                continue
            driver = self.driver(net)
            if driver is None or self.cells[driver][1] is None:
                continue
            x, y = self.cells[driver][1]
            score = abs(x - near[0]) + abs(y - near[1]) + (WEAK_DRIVER_UM if self.weak(net) else 0.0)
            matches.append((table != target, score, net))
        if not matches:
            return None
        inverted, _, net = min(matches)
        return net, inverted

    def drive(self, net):
        drive = re.search(r"_(\d+)$", self.cells[self.driver(net)][0])
        return int(drive.group(1)) if drive else 0

    def cover(self, variables, near):
        """Nets that together give the OR of the variables, each an OR or a NOR of some of them, with the polarity.

        Nets that join more of the variables come first, then those that pass nearer a point; a net of drive 1 or a
        delay cell is taken last, because a new branch on it can pass the slew limit."""
        size = 1 << len(variables)
        tables = self.functions_of(variables)
        candidates = []
        for net, table in tables.items():
            driver = self.driver(net)
            if driver is None or self.cells[driver][1] is None:
                continue
            for high in (True, False):
                function = table if high else ((1 << size) - 1) ^ table
                support = [index for index in range(len(variables))
                           if any((function >> row & 1) != (function >> (row ^ 1 << index) & 1) for row in range(size))]
                if not support or function != sum(1 << row for row in range(size)
                                                   if any(row >> index & 1 for index in support)):
                    continue
                slow = self.weak(net) or not re.search(STRONG_CELLS, self.cells[driver][0])
                place = self.nearest_pin(net, near)
                candidates.append((slow, -len(support), abs(place[0] - near[0]) + abs(place[1] - near[1]), net, high,
                                   set(support)))
        chosen = []
        covered = set()
        for *_, net, high, support in sorted(candidates):
            if support - covered:
                chosen.append((net, high, support))
                covered |= support
        if len(covered) != len(variables):
            fail("the nets of the layout do not cover the OR of " + " ".join(variables))
        kept = []
        for index, (net, high, support) in enumerate(chosen):
            rest = set().union(*[item[2] for item in chosen[index + 1:]], *[item[2] for item in kept])
            if not support <= rest:
                kept.append((net, high, support))
        return [(net, high) for net, high, _ in kept]

    def nearest_pin(self, net, point):
        """The cell on the net, driver or load, nearest to a point, where a new branch would leave the net."""
        places = [self.cells[instance][1] for instance, _ in self.pins.get(net, [])
                  if instance != "PIN" and self.cells[instance][1] is not None]
        return min(places, key=lambda place: abs(place[0] - point[0]) + abs(place[1] - point[1]))

    def copies(self, net):
        """The net and every net that buffers it, which a new branch may equally tap."""
        tables = self.functions_of([net])
        return [net] + [other for other, table in tables.items() if other != net and table == 0b10]


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


class Tap:
    """A register's output, taken from the flop or from one of its load buffers, whichever suits the new gate."""

    def __init__(self, netlist, pattern):
        self.register = netlist.register(pattern)
        self.nets = netlist.copies(netlist.pin_net(self.register, "Q"))


class Plan:
    def __init__(self, netlist, arguments):
        self.netlist = netlist
        self.arguments = arguments
        self.used = set()
        self.gates = []
        self.rewired = []
        self.place = {}
        self.taps = []
        self.flop_inputs = {}
        self.reserved = {}
        self.output_of = {}
        self.strengthened = []
        self.spare_def = str(Path(arguments.tcl).with_suffix(".spares.def"))

    def location(self, signal):
        """Where a signal's driver stands: a spare of the plan or a cell of the layout."""
        if isinstance(signal, Tap):
            return self.netlist.cells[signal.register][1]
        if isinstance(signal, tuple):
            return signal
        if signal in self.place:
            return self.place[signal]
        connections = self.netlist.pins.get(signal, [])
        for instance, pin in connections:
            if pin in OUTPUT_PINS and instance != "PIN":
                return self.netlist.cells[instance][1]
        fail(f"no driver found for {signal}")

    def spare(self, kind, point, drive="strong"):
        command = [sys.executable, "scripts/nearest_spares.py", "--def", self.spare_def,
                   "--point", f"{point[0]:.2f}", f"{point[1]:.2f}", "--kind", kind, "--count", "40"]
        for lef in self.arguments.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"nearest spares: {result.stderr.strip() or result.stdout.strip()}")
        free = []
        for line in result.stdout.splitlines()[2:]:
            fields = line.split()
            if len(fields) == 6 and fields[0] == kind and fields[2] not in self.used:
                free.append((float(fields[1]), fields[2], fields[3], (float(fields[4]), float(fields[5]))))
        if not free:
            fail(f"no free {kind} spare left near {point[0]:.1f} {point[1]:.1f}")

        # drive 4 for a net that may run far, drive 2 where a weak flop drives the input, else the nearest
        wanted = {"strong": "_4", "light": "_2"}.get(drive)
        preferred = [item for item in free if wanted and item[2].endswith(wanted) and item[0] <= free[0][0] + STRONG_SPARE_UM]
        distance, name, master, location = (preferred or free)[0]
        self.used.add(name)
        return name, master, distance, location

    def gate(self, kind, output, inputs, loads=(), drive="strong", at=None):
        """A spare of the kind nearest to the middle of its inputs' drivers and its loads, cells or points, or to a
        point given, such as a spare flop of drive 1 whose output it takes."""
        points = [self.location(signal) for signal in inputs.values()]
        points += [self.location(load) if isinstance(load, tuple) else self.netlist.cells[load][1] for load in loads]
        if output in self.reserved:
            name, master, distance, point = self.reserved.pop(output)
        else:
            name, master, distance, point = self.spare(kind, at or centre(points), drive)
        self.place[output] = point

        # a register is tapped at the flop or the load buffer whose driver is nearest, a weak one counted farther
        for pin, signal in inputs.items():
            if isinstance(signal, Tap):
                inputs[pin] = min(signal.nets, key=lambda net: self.distance(net, point)
                                  + (WEAK_DRIVER_UM if self.netlist.weak(net) else 0.0))
                self.taps.append(f"{signal.register} at {inputs[pin]} for {name}/{pin}")
        self.gates.append((name, master, output, inputs, distance))
        self.output_of[name] = output
        return name

    def strengthen(self, flops):
        """Gates of drive 2 whose output runs far are moved to a free spare of drive 4 of the same kind nearby."""
        load_places = {}
        for name, _, output, inputs, _ in self.gates:
            for signal in inputs.values():
                load_places.setdefault(signal, []).append(self.place[self.output_of[name]])
        for output, place in flops.items():
            load_places.setdefault(self.flop_inputs.get(place[0]), []).append(place[3])
        for index, (name, master, output, inputs, distance) in enumerate(self.gates):
            here = self.place[output]
            length = sum(abs(x - here[0]) + abs(y - here[1]) for x, y in load_places.get(output, []))
            if not master.endswith("_2") or length <= STRENGTHEN_UM:
                continue
            kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master)
            stronger = self.spare(kind, here, drive="strong")
            if not stronger[1].endswith("_4") or stronger[2] > STRONG_SPARE_UM:
                self.used.discard(stronger[0])
                continue
            self.used.discard(name)
            self.gates[index] = (stronger[0], stronger[1], output, inputs, distance)
            self.place[output] = stronger[3]
            self.strengthened.append(f"{output}: {name} to {stronger[0]}, its loads {length:.0f} um away")

    def reserve(self, kind, output, point):
        """Takes the spare for a gate ahead of the gates that would otherwise take it first."""
        self.reserved[output] = self.spare(kind, point)

    def connect(self, flop, pin, net):
        self.flop_inputs[flop] = net

    def distance(self, net, point):
        x, y = self.netlist.cells[self.netlist.driver(net)][1]
        return abs(x - point[0]) + abs(y - point[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells, pins, text = read_def(arguments.def_file)
    library = read_liberty(arguments.liberty, sorted({master for master, _ in cells.values()
                                                      if master.startswith("sky130_fd_sc_hd__")
                                                      and not re.search(r"__(fill|decap|tap|diode)", master)}))
    netlist = Netlist(cells, pins, library)
    q = lambda pattern: netlist.pin_net(netlist.register(pattern), "Q")
    notes = []

    # registers of the change
    drops = [q(f"u_bank{bank}.sat_drop") for bank in range(8)]
    acq_start = Tap(netlist, "u_seq.acq_start")
    stage = q("u_seq.stage[1]")
    write_enable = q("u_regs.we")
    address = [q(f"u_regs.addr[{bit}]") for bit in range(8)]
    data = q("u_regs.wdata[6]")
    data_taps = [Tap(netlist, "u_regs.wdata[6]") for _ in range(2)]
    status_flops = [netlist.register(f"u_seq.irq_status[{bit}]") for bit in range(6)]
    interrupt = netlist.register("u_seq.sts_irq")
    read_flop = netlist.register("u_seq.reg_rdata[6]")
    interrupt_d = netlist.pin_net(interrupt, "D")
    read_d = netlist.pin_net(read_flop, "D")

    # nets found by function
    access = [stage, write_enable] + address
    middle = centre([cells[flop][1] for flop in status_flops])

    def decode(value):
        return lambda stage_bit, we_bit, *bits: sum(bit << index for index, bit in enumerate(bits)) == value

    # a read decode may or may not hold the commit and the write enable, since the read bit is gated by both
    found = {}
    wanted = {
        "status_write": [lambda s, w, *a: s and w and decode(0x05)(s, w, *a)],
        "enable_write": [lambda s, w, *a: s and w and decode(0x06)(s, w, *a)],
        "status_read": [lambda s, w, *a: decode(0x05)(s, w, *a), lambda s, w, *a: not w and decode(0x05)(s, w, *a),
                        lambda s, w, *a: s and not w and decode(0x05)(s, w, *a)],
        "enable_read": [lambda s, w, *a: decode(0x06)(s, w, *a), lambda s, w, *a: not w and decode(0x06)(s, w, *a),
                        lambda s, w, *a: s and not w and decode(0x06)(s, w, *a)],
        "read_commit": [lambda s, w, *a: s and not w],
        "write_commit": [lambda s, w, *a: s and w],
    }
    for key, functions in wanted.items():
        match = None
        for function in functions:
            match = netlist.find(access, function, middle)
            if match is not None:
                break
        if match is None:
            fail(f"no net gives {key}")
        found[key] = match
        notes.append(f"{key}: {match[0]}{' (complement)' if match[1] else ''}")

    plan = Plan(netlist, arguments)
    spare_def(text, pins, plan.spare_def)
    del text

    def positive(key, loads):
        net, inverted = found[key]
        if not inverted:
            return net
        output = f"eco1_{key}"
        plan.gate("inv", output, {"A": net}, loads)
        return output

    # a write strobe that only a cell of drive 1 gives is made again from the commit of a write and the address
    # decode, which the layout drives strongly
    def strobe(key, decode_key, loads):
        net, _ = found[key]
        if not netlist.weak(net):
            return found[key]
        parts = [positive(part, loads) for part in ("write_commit", decode_key)]
        plan.gate("and2", f"eco1_{key}", {"A": parts[0], "B": parts[1]}, loads)
        notes.append(f"{key}: {net} has a driver of drive 1, so it is made from {parts[0]} and {parts[1]}")
        return f"eco1_{key}", False

    # spare flops beside IRQ_STATUS, each on the clock leaf and reset of the IRQ_STATUS flop nearest to it
    flops = {}
    for output in ("eco1_sat_status", "eco1_sat_enable", "eco1_sat_any"):
        name, master, distance, point = plan.spare("sdfrtp", middle)
        nearest = min(status_flops, key=lambda flop: abs(cells[flop][1][0] - point[0]) + abs(cells[flop][1][1] - point[1]))
        flops[output] = (name, master, distance, point, nearest)
        plan.place[output] = point
    status_flop, _, _, status_point, _ = flops["eco1_sat_status"]
    enable_flop, _, _, enable_point, _ = flops["eco1_sat_enable"]
    any_flop, _, _, any_point, _ = flops["eco1_sat_any"]

    # any bank's drop, from the nets that cover the OR of the banks' drop flops, which the layout drives strongly
    # towards FRONT; the gates stand round the flop that registers it, pairs alternate NOR and NAND, and an inverter
    # joins a pair of unlike polarity
    sources = netlist.cover(drops, middle)
    notes.append("drops taken from " + " ".join(net + ("" if high else " (NOR)") for net, high in sources))
    for net, _ in sources:
        plan.place[net] = netlist.nearest_pin(net, middle)
    level = sorted(sources, key=lambda item: plan.location(item[0]))
    stage_number = 0
    while len(level) > 1:
        joined = []
        for index in range(0, len(level) - 1, 2):
            (first, high), (second, second_high) = level[index], level[index + 1]
            if high != second_high:
                output = f"eco1_drop_{stage_number}_{index}_inverted"
                plan.gate("inv", output, {"A": second}, drive="near", at=any_point)
                second = output
            output = f"eco1_drop_{stage_number}_{index}"
            plan.gate("nor2" if high else "nand2", output, {"A": first, "B": second}, drive="near", at=any_point)
            joined.append((output, not high))
        if len(level) % 2:
            joined.append(level[-1])
        level = joined
        stage_number += 1
    any_drop, high = level[0]
    if not high:
        plan.gate("inv", "eco1_drop_any", {"A": any_drop}, [any_point])
        any_drop = "eco1_drop_any"
    plan.connect(any_flop, "D", any_drop)

    # the event: a drop taken, and no ACQ_START in the same cycle; the mux's A1 stays on the island's low tie
    plan.gate("mux2", "eco1_sat_event", {"A0": "eco1_sat_any", "S": acq_start}, at=any_point)

    # status bit: set by the event, cleared by a write of one
    plan.reserve("and2", "eco1_sat_kept", status_point)
    found["status_write"] = strobe("status_write", "status_read", [status_point])
    status_write = positive("status_write", [])
    plan.gate("nand2", "eco1_sat_clear_n", {"A": status_write, "B": data_taps[0]}, [status_point])
    plan.gate("and2", "eco1_sat_kept", {"A": "eco1_sat_status", "B": "eco1_sat_clear_n"}, at=status_point)
    plan.gate("or2", "eco1_sat_status_next", {"A": "eco1_sat_kept", "B": "eco1_sat_event"}, [status_point])
    plan.connect(status_flop, "D", "eco1_sat_status_next")

    # enable bit
    net, inverted = strobe("enable_write", "enable_read", [enable_point])
    plan.gate("mux2", "eco1_sat_enable_next",
              {"A0": data_taps[1], "A1": "eco1_sat_enable", "S": net} if inverted
              else {"A0": "eco1_sat_enable", "A1": data_taps[1], "S": net}, at=enable_point)
    plan.connect(enable_flop, "D", "eco1_sat_enable_next")

    # sts_irq: the old term or both next values
    plan.gate("nand2", "eco1_sat_irq_n", {"A": "eco1_sat_status_next", "B": "eco1_sat_enable_next"}, [interrupt])
    plan.gate("inv", "eco1_irq_old_n", {"A": interrupt_d}, [interrupt], drive="light")
    plan.gate("nand2", "eco1_irq_next", {"A": "eco1_sat_irq_n", "B": "eco1_irq_old_n"}, [interrupt])

    # read data bit 6: the old term or the selected new bit
    status_read = positive("status_read", [read_flop])
    enable_read = positive("enable_read", [read_flop])
    # the two flops are of drive 1, so their read gates stand beside them and the selected bit travels from there
    plan.gate("nand2", "eco1_read_status_n", {"A": status_read, "B": "eco1_sat_status"}, at=status_point)
    plan.gate("buf", "eco1_sat_enable_read", {"A": "eco1_sat_enable"}, at=enable_point)
    plan.gate("nand2", "eco1_read_enable_n", {"A": enable_read, "B": "eco1_sat_enable_read"}, [enable_point])
    plan.gate("nand2", "eco1_read_bit", {"A": "eco1_read_status_n", "B": "eco1_read_enable_n"}, [status_point])
    commit = positive("read_commit", [read_flop])
    plan.gate("nand2", "eco1_read_bit_n", {"A": "eco1_read_bit", "B": commit}, [read_flop])
    plan.gate("inv", "eco1_read_old_n", {"A": read_d}, [read_flop], drive="light")
    plan.gate("nand2", "eco1_read_next", {"A": "eco1_read_bit_n", "B": "eco1_read_old_n"}, [read_flop])

    plan.strengthen(flops)
    notes += [f"stronger spare for {line}" for line in plan.strengthened]

    # tcl: new nets, spare pins to join, and the two D pins to move
    existing = set(pins)
    lines = ["set eco1_nets {"]
    new_nets = sorted({gate[2] for gate in plan.gates} | set(flops))
    for net in new_nets:
        if net in existing:
            fail(f"net {net} exists already")
        lines.append(f"  {net}")
    lines.append("}")
    lines.append("set eco1_connections {")
    for name, master, output, inputs, _ in plan.gates:
        out_pin = "X" if re.search(r"__(and2|or2|mux2|buf)_", master) else "Y"
        lines.append(f"  {{{name} {out_pin} {output}}}")
        for pin, signal in inputs.items():
            lines.append(f"  {{{name} {pin} {{{signal}}}}}")
    for output, (flop, _, _, _, nearest) in flops.items():
        lines += [f"  {{{flop} Q {output}}}", f"  {{{flop} D {{{plan.flop_inputs[flop]}}}}}",
                  f"  {{{flop} CLK {{{netlist.pin_net(nearest, 'CLK')}}}}}",
                  f"  {{{flop} RESET_B {{{netlist.pin_net(nearest, 'RESET_B')}}}}}"]
    lines.append(f"  {{{{{interrupt}}} D eco1_irq_next}}")
    lines.append(f"  {{{{{read_flop}}} D eco1_read_next}}")
    lines.append("}")
    lines.append(f"set eco1_flops {{{' '.join(flop[0] for flop in flops.values())}}}")
    lines.append(f"set eco1_spares {{{' '.join(sorted(plan.used))}}}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [f"eco1 plan from {arguments.def_file}",
              "nets found by function, nearest to the IRQ_STATUS flops:"]
    report += [f"  {note}" for note in notes]
    report.append("registers tapped:")
    report += [f"  {tap}" for tap in plan.taps]
    report.append(f"sts_irq D was {interrupt_d}, reg_rdata[6] D was {read_d}")
    report.append(f"  {'spare':<26} {'cell':<28} {'um':>7}  output")
    for output, (flop, master, distance, _, nearest) in flops.items():
        report.append(f"  {flop:<26} {master:<28} {distance:7.1f}  {output}, clock {netlist.pin_net(nearest, 'CLK')}"
                      f" and reset {netlist.pin_net(nearest, 'RESET_B')} of {nearest}")
    for name, master, output, _, distance in plan.gates:
        report.append(f"  {name:<26} {master:<28} {distance:7.1f}  {output}")
    report.append(f"spares used: {len(plan.used)}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

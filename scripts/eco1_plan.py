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
            driver = [instance for instance, pin in self.pins.get(net, []) if pin in OUTPUT_PINS and instance != "PIN"]
            if not driver or self.cells[driver[0]][1] is None:
                continue
            x, y = self.cells[driver[0]][1]
            matches.append((table != target, abs(x - near[0]) + abs(y - near[1]), net))
        if not matches:
            return None
        inverted, _, net = min(matches)
        return net, inverted


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


class Plan:
    def __init__(self, netlist, arguments):
        self.netlist = netlist
        self.arguments = arguments
        self.used = set()
        self.gates = []
        self.rewired = []
        self.place = {}
        self.spare_def = str(Path(arguments.tcl).with_suffix(".spares.def"))

    def location(self, signal):
        """Where a signal's driver stands: a spare of the plan or a cell of the layout."""
        if signal in self.place:
            return self.place[signal]
        connections = self.netlist.pins.get(signal, [])
        for instance, pin in connections:
            if pin in OUTPUT_PINS and instance != "PIN":
                return self.netlist.cells[instance][1]
        fail(f"no driver found for {signal}")

    def spare(self, kind, point):
        command = [sys.executable, "scripts/nearest_spares.py", "--def", self.spare_def,
                   "--point", f"{point[0]:.2f}", f"{point[1]:.2f}", "--kind", kind, "--count", "40"]
        for lef in self.arguments.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"nearest spares: {result.stderr.strip() or result.stdout.strip()}")
        for line in result.stdout.splitlines()[2:]:
            fields = line.split()
            if len(fields) == 6 and fields[0] == kind and fields[2] not in self.used:
                self.used.add(fields[2])
                return fields[2], fields[3], float(fields[1]), (float(fields[4]), float(fields[5]))
        fail(f"no free {kind} spare left near {point[0]:.1f} {point[1]:.1f}")

    def gate(self, kind, output, inputs, loads=()):
        """A spare of the kind nearest to the middle of its inputs' drivers and its loads' cells."""
        points = [self.location(signal) for signal in inputs.values()]
        points += [self.netlist.cells[instance][1] for instance in loads]
        name, master, distance, point = self.spare(kind, centre(points))
        self.place[output] = point
        self.gates.append((name, master, output, inputs, distance))
        return name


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
    pulses = [q(f"u_front.sat_pulse[{bit}]") for bit in range(8)]
    acq_start = q("u_seq.acq_start")
    stage = q("u_seq.stage[1]")
    write_enable = q("u_regs.we")
    address = [q(f"u_regs.addr[{bit}]") for bit in range(8)]
    data = q("u_regs.wdata[6]")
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

    # spare flops beside IRQ_STATUS, on its leaf and reset
    status_flop, status_master, status_distance, status_point = plan.spare("sdfrtp", middle)
    enable_flop, enable_master, enable_distance, enable_point = plan.spare("sdfrtp", middle)
    nearest_status = min(status_flops, key=lambda flop: abs(cells[flop][1][0] - status_point[0])
                         + abs(cells[flop][1][1] - status_point[1]))
    clock = netlist.pin_net(nearest_status, "CLK")
    reset = netlist.pin_net(nearest_status, "RESET_B")
    plan.place["eco1_sat_status"] = status_point
    plan.place["eco1_sat_enable"] = enable_point

    # event: any pulse, and no ACQ_START in the same cycle
    plan.gate("nor2", "eco1_pulse_01_n", {"A": pulses[0], "B": pulses[1]})
    plan.gate("nor2", "eco1_pulse_23_n", {"A": pulses[2], "B": pulses[3]})
    plan.gate("nor2", "eco1_pulse_45_n", {"A": pulses[4], "B": pulses[5]})
    plan.gate("nor2", "eco1_pulse_67_n", {"A": pulses[6], "B": pulses[7]})
    plan.gate("nand2", "eco1_pulse_low", {"A": "eco1_pulse_01_n", "B": "eco1_pulse_23_n"})
    plan.gate("nand2", "eco1_pulse_high", {"A": "eco1_pulse_45_n", "B": "eco1_pulse_67_n"})
    plan.gate("nor2", "eco1_pulse_none", {"A": "eco1_pulse_low", "B": "eco1_pulse_high"})
    plan.gate("nor2", "eco1_sat_event", {"A": "eco1_pulse_none", "B": acq_start})

    # status bit: set by the event, cleared by a write of one
    status_write = positive("status_write", [])
    plan.gate("nand2", "eco1_sat_clear_n", {"A": status_write, "B": data})
    plan.gate("and2", "eco1_sat_kept", {"A": "eco1_sat_status", "B": "eco1_sat_clear_n"})
    plan.gate("or2", "eco1_sat_status_next", {"A": "eco1_sat_kept", "B": "eco1_sat_event"}, [status_flop])

    # enable bit
    net, inverted = found["enable_write"]
    plan.gate("mux2", "eco1_sat_enable_next",
              {"A0": data, "A1": "eco1_sat_enable", "S": net} if inverted
              else {"A0": "eco1_sat_enable", "A1": data, "S": net}, [enable_flop])

    # sts_irq: the old term or both next values
    plan.gate("nand2", "eco1_sat_irq_n", {"A": "eco1_sat_status_next", "B": "eco1_sat_enable_next"}, [interrupt])
    plan.gate("inv", "eco1_irq_old_n", {"A": interrupt_d}, [interrupt])
    plan.gate("nand2", "eco1_irq_next", {"A": "eco1_sat_irq_n", "B": "eco1_irq_old_n"}, [interrupt])

    # read data bit 6: the old term or the selected new bit
    status_read = positive("status_read", [read_flop])
    enable_read = positive("enable_read", [read_flop])
    plan.gate("nand2", "eco1_read_status_n", {"A": status_read, "B": "eco1_sat_status"}, [read_flop])
    plan.gate("nand2", "eco1_read_enable_n", {"A": enable_read, "B": "eco1_sat_enable"}, [read_flop])
    plan.gate("nand2", "eco1_read_bit", {"A": "eco1_read_status_n", "B": "eco1_read_enable_n"}, [read_flop])
    commit = positive("read_commit", [read_flop])
    plan.gate("nand2", "eco1_read_bit_n", {"A": "eco1_read_bit", "B": commit}, [read_flop])
    plan.gate("inv", "eco1_read_old_n", {"A": read_d}, [read_flop])
    plan.gate("nand2", "eco1_read_next", {"A": "eco1_read_bit_n", "B": "eco1_read_old_n"}, [read_flop])

    # tcl: new nets, spare pins to join, and the two D pins to move
    existing = set(pins)
    lines = ["set eco1_nets {"]
    new_nets = sorted({gate[2] for gate in plan.gates} | {"eco1_sat_status", "eco1_sat_enable"})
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
    for flop, output, next_value in ((status_flop, "eco1_sat_status", "eco1_sat_status_next"),
                                     (enable_flop, "eco1_sat_enable", "eco1_sat_enable_next")):
        lines += [f"  {{{flop} Q {output}}}", f"  {{{flop} D {next_value}}}",
                  f"  {{{flop} CLK {{{clock}}}}}", f"  {{{flop} RESET_B {{{reset}}}}}"]
    lines.append(f"  {{{{{interrupt}}} D eco1_irq_next}}")
    lines.append(f"  {{{{{read_flop}}} D eco1_read_next}}")
    lines.append("}")
    lines.append(f"set eco1_flops {{{status_flop} {enable_flop}}}")
    lines.append(f"set eco1_spares {{{' '.join(sorted(plan.used))}}}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [f"eco1 plan from {arguments.def_file}",
              "nets found by function, nearest to the IRQ_STATUS flops:"]
    report += [f"  {note}" for note in notes]
    report.append(f"clock leaf {clock} (CLK of {nearest_status}), reset {reset}")
    report.append(f"sts_irq D was {interrupt_d}, reg_rdata[6] D was {read_d}")
    report.append(f"  {'spare':<26} {'cell':<28} {'um':>7}  output")
    report.append(f"  {status_flop:<26} {status_master:<28} {status_distance:7.1f}  eco1_sat_status")
    report.append(f"  {enable_flop:<26} {enable_master:<28} {enable_distance:7.1f}  eco1_sat_enable")
    for name, master, output, _, distance in plan.gates:
        report.append(f"  {name:<26} {master:<28} {distance:7.1f}  {output}")
    report.append(f"spares used: {len(plan.used)}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

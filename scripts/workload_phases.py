#!/usr/bin/env python3
"""Tables of the workload's phases, gate openings and SRAM accesses from the runs of tools/workload_phases.sh."""

import argparse
import os
import re
import sys
from collections import defaultdict

PHASES = ["reset", "before the first command", "CLEAR", "ACQUIRE", "DRAIN", "READOUT", "IDLE gaps",
          "after the last"]
RESET, GAPS, AFTER = 0, 6, 7
OPERATIONS = {2, 3, 4, 5}

# the units behind each regional gate of the specification (FRONT_ARRAY's gate copies FRONT's enable)
GATE_UNITS = {
    "en_corr": ["u_corr"],
    "en_front": ["u_front"],
    "en_csr": ["u_regs"],
    "en_out": ["u_readout"],
    "en_bank[0]": ["u_bank0", "u_bank1"],
    "en_bank[1]": ["u_bank2", "u_bank3"],
    "en_bank[2]": ["u_bank4", "u_bank5"],
    "en_bank[3]": ["u_bank6", "u_bank7"],
}
GATE_ORDER = list(GATE_UNITS)


def read_summary(path):
    """The monitor's totals: cycles and ns of each phase, open cycles of each gate, edges and accesses of each port."""
    text = open(path).read()
    if "BENCH PASS" not in text:
        sys.exit(f"workload phases: {path} has no BENCH PASS")
    summary = {"cycles": {}, "ns": {}, "open": defaultdict(dict), "edges": defaultdict(dict),
               "accesses": defaultdict(dict), "gates": [], "ports": []}
    for phase, cycles, length in re.findall(r"^PHASE (\d+) cycles (\d+) ns (\S+)", text, re.M):
        summary["cycles"][int(phase)] = int(cycles)
        summary["ns"][int(phase)] = float(length)
    for phase, gate, cycles in re.findall(r"^OPEN (\d+) (\S+) (\d+)", text, re.M):
        summary["open"][gate][int(phase)] = int(cycles)
        if gate not in summary["gates"]:
            summary["gates"].append(gate)
    for phase, port, edges, accesses in re.findall(r"^PORT (\d+) (\S+) edges (\d+) accesses (\d+)", text, re.M):
        summary["edges"][port][int(phase)] = int(edges)
        summary["accesses"][port][int(phase)] = int(accesses)
        if port not in summary["ports"]:
            summary["ports"].append(port)
    summary["end"] = float(re.search(r"^PHASES end (\S+) ns", text, re.M).group(1))
    if len(summary["cycles"]) != len(PHASES):
        sys.exit(f"workload phases: {path} lists {len(summary['cycles'])} phases, not {len(PHASES)}")
    return summary


def read_cycles(path):
    """Edge time (ps), phase and enables of every clk_core cycle, with the idle cycles between operations as gaps."""
    cycles = []
    for line in open(path):
        time, phase, regional, ports, selects = line.split()
        cycles.append([round(float(time) * 1000), int(phase), int(regional, 16), int(ports, 16), int(selects, 16)])
    later_operation = False
    for cycle in reversed(cycles):
        if cycle[1] == AFTER and later_operation:
            cycle[1] = GAPS
        later_operation = later_operation or cycle[1] in OPERATIONS
    return cycles


def registers_of(rtl, module):
    """Names given a nonblocking assignment in a module's file."""
    text = open(os.path.join(rtl, f"{module}.sv")).read()
    return set(re.findall(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text, re.M)) - {"if", "else", "for", "assign"}


def unit_modules(rtl):
    text = open(os.path.join(rtl, "etr.sv")).read()
    return dict((instance, module) for module, instance in
                re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\($", text, re.M))


def changes_by_edge(path, rtl, edges):
    """The units whose registers change at each clock edge, from the VCD of the gated units."""
    modules = unit_modules(rtl)
    registers = {}
    owners = defaultdict(set)
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4].split("[")[0]
                if len(scope) >= 3 and scope[:2] == ["etr_tb", "dut"]:
                    unit = scope[2]
                    if unit not in registers:
                        registers[unit] = registers_of(rtl, modules[unit]) if unit in modules else set()
                    if name in registers[unit]:
                        owners[code].add(unit)
            elif words[0] == "$enddefinitions":
                break

        changed = defaultdict(set)
        time = 0
        for line in vcd:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if time not in edges:
                continue
            if head in "bBrR":
                code = line.split()[1]
            elif head in "01xXzZ":
                code = line[1:].strip()
            else:
                continue
            if code in owners:
                changed[time] |= owners[code]
    return changed, registers


def csv_table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{h}"' for h in header), ""]
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders of tools/workload_phases.sh")
    parser.add_argument("--out", default="build/lp-phases/phases.rst")
    arguments = parser.parse_args()

    text = []
    versions = []
    for run in arguments.runs:
        name = os.path.basename(os.path.normpath(run))
        summary = read_summary(os.path.join(run, "run.log"))
        cycles = read_cycles(os.path.join(run, "cycles.txt"))

        # the cycle file must give the monitor's own counts
        for phase in range(len(PHASES)):
            listed = sum(1 for cycle in cycles if cycle[1] == phase)
            if listed != summary["cycles"][phase]:
                sys.exit(f"workload phases: {name}, {PHASES[phase]}: {listed} cycles listed, "
                         f"{summary['cycles'][phase]} counted")
        for index, gate in enumerate(GATE_ORDER):
            for phase in range(len(PHASES)):
                listed = sum(1 for cycle in cycles if cycle[1] == phase and cycle[2] >> index & 1)
                if listed != summary["open"][gate][phase]:
                    sys.exit(f"workload phases: {name}, {gate} in {PHASES[phase]}: {listed} open cycles listed, "
                             f"{summary['open'][gate][phase]} counted")

        edges = {cycle[0] for cycle in cycles}
        changed, _ = changes_by_edge(os.path.join(run, "units.vcd"), os.path.join(run, "src", "rtl"), edges)
        idle = defaultdict(lambda: defaultdict(int))
        for time, phase, regional, _, _ in cycles:
            for index, gate in enumerate(GATE_ORDER):
                if regional >> index & 1 and not changed.get(time, set()) & set(GATE_UNITS[gate]):
                    idle[gate][phase] += 1
        versions.append((name, summary, idle))

    # phases
    total = versions[0][1]
    rows = []
    for phase, label in enumerate(PHASES):
        row = [label]
        for _, summary, _ in versions:
            row += [summary["cycles"][phase], f"{summary['ns'][phase]:.1f}",
                    f"{100.0 * summary['ns'][phase] / summary['end']:.1f}"]
        rows.append(row)
    rows.append(["run"] + [value for _, summary, _ in versions for value in (
        sum(summary["cycles"].values()), f"{summary['end']:.1f}", "100.0")])
    header = ["phase"] + [f"{name} {what}" for name, _, _ in versions for what in ("cycles", "ns", "%")]
    text.append(csv_table("Phases of the workload run, clk_core cycles and ns", header, rows))

    # gates
    for name, summary, idle in versions:
        rows = []
        for gate in summary["gates"]:
            counts = [summary["open"][gate][phase] for phase in range(len(PHASES))]
            rows.append([gate] + counts + [sum(counts)])
        rows.append(["cycles of the phase"] + [summary["cycles"][p] for p in range(len(PHASES))]
                    + [sum(summary["cycles"].values())])
        text.append(csv_table(f"Cycles in which each clock gate is open, {name}", ["enable"] + PHASES + ["run"],
                              rows))

    # accesses
    for name, summary, _ in versions:
        rows = []
        for port in summary["ports"]:
            cells = []
            for phase in range(len(PHASES)):
                accesses = summary["accesses"][port][phase]
                edges = summary["edges"][port][phase]
                cells.append(f"{accesses} of {edges}" if edges != accesses else f"{accesses}")
            rows.append([port] + cells + [f"{sum(summary['accesses'][port].values())} of "
                                          f"{sum(summary['edges'][port].values())}"])
        text.append(csv_table(f"SRAM accesses of each port (csb low at a clock edge) of the clock edges at the port, "
                              f"{name}", ["port"] + PHASES + ["run"], rows))

    # open cycles that change nothing
    for name, summary, idle in versions:
        rows = []
        for gate in GATE_ORDER:
            cells = []
            for phase in range(len(PHASES)):
                opened = summary["open"][gate][phase]
                cells.append(f"{idle[gate][phase]} of {opened}" if opened else "0")
            opened = sum(summary["open"][gate].values())
            rows.append([gate, " ".join(GATE_UNITS[gate])] + cells + [f"{sum(idle[gate].values())} of {opened}"])
        text.append(csv_table(f"Open cycles in which no register behind the gate changes, {name}",
                              ["enable", "units"] + PHASES + ["run"], rows))

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    open(arguments.out, "w").write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()

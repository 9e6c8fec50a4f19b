#!/usr/bin/env python3
"""Energy and mean power of each phase of the workload run, shared out from sign-off's power check by clock region."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from power_breakdown import Layout, classify_regions, csv_table, macro_fixed_mw, read_activity, read_instances
from workload_phases import PHASES, read_summary

REGION_ENABLES = {
    "CORR": "en_corr",
    "FRONT": "en_front",
    "FRONT_ARRAY": "en_front",
    "CSR": "en_csr",
    "OUT": "en_out",
    "BANK0": "en_bank[0]",
    "BANK1": "en_bank[1]",
    "BANK2": "en_bank[2]",
    "BANK3": "en_bank[3]",
}
PORT_REGION = re.compile(r"^SRAM(\d+)_(WR|RD)$")
MACRO = re.compile(r"^u_bank(\d+)\.memory\.u_sram$")
MACRO_PORTS = {"clk0": "wr", "clk1": "rd"}
PARTS = ("even", "gated", "sram")
TOLERANCE = 1e-3

LIMITS = [
    "These figures share out the power that sign-off's power check gives for the whole workload run, and are an "
    "estimate by proportion, not a power analysis of each phase.",
    "The dynamic power of each clock region is divided among the phases in proportion to the cycles in which the "
    "region's clock runs there, so every open cycle of a gate is taken to cost the same energy.",
    "An open cycle in which no register behind the gate changes costs less than a busy one, and in READOUT most of the "
    "bank gates' open cycles are of that kind, so a phase of idle open cycles is overestimated and a busy phase "
    "underestimated.",
    "The ungated regions of clk_core, clk_smp and clk_rd are spread evenly over time, although the sample side and the "
    "record stream move data in some phases only.",
    "The SRAM clock pins are the exception, because the SRAM's view charges the same energy on every edge, so their "
    "share follows from the edges counted.",
    "As in sign-off, glitch power is left out and the SRAM's power rests on its typical view.",
]


def enable_of(region):
    """The enable whose open cycles carry a region's power, or None for a region whose clock always runs."""
    if region in REGION_ENABLES:
        return REGION_ENABLES[region]
    port = PORT_REGION.match(region)
    if port:
        return f"u_gate_sram{port.group(1)}_{port.group(2).lower()}"
    return None


def totals(run, power_mw, workload_ns):
    """Sign-off's power and workload length, from the run's report.json unless given."""
    report = os.path.join(run, "report.json")
    if os.path.exists(report):
        figures = json.load(open(report))["checks"]["power"]["figures"]
        figures = {name: value["value"] if isinstance(value, dict) else value for name, value in figures.items()}
        power_mw = figures["power_mw"] if power_mw is None else power_mw
        workload_ns = figures["workload_ns"] if workload_ns is None else workload_ns
    if power_mw is None or workload_ns is None:
        sys.exit(f"phase power: FAIL, {run} has no report.json, so give its power_mw and workload_ns")
    return power_mw, workload_ns


class Version:
    def __init__(self, label, name, run, def_file, config, phases, power_mw, workload_ns, lefs, liberties):
        self.label = label
        self.name = name or os.path.basename(os.path.normpath(run))
        self.power_mw, self.workload_ns = totals(run, power_mw, workload_ns)
        self.summary = read_summary(os.path.join(phases, "run.log"))
        self.lengths = [self.summary["ns"][phase] for phase in range(len(PHASES))]
        self.cycles = [self.summary["cycles"][phase] for phase in range(len(PHASES))]

        layout = Layout(def_file, lefs, liberties, slew=0.1)
        instances = read_instances(os.path.join(run, "power", "instances.tsv"))
        activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        differing = sorted(set(layout.components) ^ set(instances))
        if differing:
            sys.exit(f"phase power: FAIL, {self.name}: {len(differing)} instances differ between {def_file} and "
                     f"instances.tsv, such as {differing[:3]}")
        self.shares = self.share_out(layout, classify_regions(layout), instances, activity, macro_fixed_mw(config))
        self.energy = self.phase_energy()

    def weights(self, key):
        kind, name = key
        if kind == "time":
            return self.lengths
        if kind == "gate":
            return [self.summary["open"][name][phase] for phase in range(len(PHASES))]
        return [self.summary["edges"][name][phase] for phase in range(len(PHASES))]

    def share_out(self, layout, logic_regions, instances, activity, fixed_per_macro):
        """mW of each part, keyed by what shares it among the phases: time, a gate's open cycles or a port's edges."""
        shares = defaultdict(float)
        unknown = set()

        def by_region(region, mw):
            enable = enable_of(region) if region else None
            if enable is None:
                if region in layout.gate_region.values():
                    unknown.add(region)
                shares[("even", ("time", None))] += mw
            elif enable not in self.summary["open"]:
                unknown.add(region)
            else:
                shares[("gated", ("gate", enable))] += mw

        # fixed SRAM figure, once, whether instances.tsv holds it or not
        macros = [instance for instance in layout.components if layout.is_macro(instance)]
        fixed_of = {instance: fixed_per_macro.get(layout.components[instance], 0.0) for instance in macros}
        listed = sum(row["total"] for row in instances.values())
        if abs(listed - self.power_mw) <= 0.1:
            fixed_listed = True
        elif abs(listed + sum(fixed_of.values()) - self.power_mw) <= 0.1:
            fixed_listed = False
        else:
            sys.exit(f"phase power: FAIL, {self.name}: instances.tsv sums to {listed:.3f} mW, and "
                     f"{listed + sum(fixed_of.values()):.3f} mW with power.macro_mw, against {self.power_mw:.3f} mW")
        shares[("even", ("time", None))] += sum(fixed_of.values())

        for instance, row in instances.items():
            shares[("even", ("time", None))] += row["leakage"]
            dynamic = row["internal"] + row["switching"]

            # a gate's clock pin sees every edge, and only its output stops
            if instance in layout.gate_region:
                shares[("even", ("time", None))] += row["internal"]
                by_region(layout.gate_region[instance], row["switching"])
            elif instance in layout.cell_region:
                by_region(layout.cell_region[instance], dynamic)
            elif layout.is_macro(instance):
                bank = MACRO.match(instance)
                if not bank:
                    sys.exit(f"phase power: FAIL, {self.name}: macro {instance} is not a bank's SRAM")
                rest = dynamic - (fixed_of[instance] if fixed_listed else 0.0)
                for pin, region in layout.sequential.get(instance, {}).items():
                    port = f"sram{bank.group(1)}_{MACRO_PORTS[pin]}"
                    self.check_port(port, region)
                    part = layout.energies.get((layout.components[instance], pin), 0.0) \
                        * activity.get(f"{instance}.{pin}", 0.0) * 1e-9
                    shares[("sram", ("port", port))] += part
                    rest -= part
                shares[("gated", ("gate", f"en_bank[{int(bank.group(1)) // 2}]"))] += rest
            elif instance in layout.sequential:
                regions = set(layout.sequential[instance].values())
                by_region(regions.pop() if len(regions) == 1 else None, dynamic)
            else:
                by_region(logic_regions.get(instance), dynamic)

        if unknown:
            sys.exit(f"phase power: FAIL, {self.name}: no open cycles for the gates of {', '.join(sorted(unknown))}")
        return shares

    def check_port(self, port, region):
        """A macro clock pin's edges must be the open cycles of the gate that the layout puts it behind."""
        enable = enable_of(region)
        edges = self.weights(("port", port))
        if enable is None or enable not in self.summary["open"] or self.weights(("gate", enable)) != edges:
            sys.exit(f"phase power: FAIL, {self.name}: the edges of {port} ({sum(edges)}) are not the open cycles "
                     f"of its region {region}")
        # a port with a gate of its own is clocked on each access and on the edge after it, so it has at least as
        # many edges as accesses in every phase and at most twice as many
        accesses = [self.summary["accesses"][port][phase] for phase in range(len(PHASES))]
        if PORT_REGION.match(region) and any(
                access > edge or (edge > 2 * access and phase != 0) for phase, (access, edge) in enumerate(zip(accesses, edges))):
            sys.exit(f"phase power: FAIL, {self.name}: {port} has a gate of its own but {sum(edges)} edges for "
                     f"{sum(accesses)} accesses")

    def phase_energy(self):
        """nJ of each part in each phase."""
        energy = {part: [0.0] * len(PHASES) for part in PARTS}
        for (part, key), mw in self.shares.items():
            weights = self.weights(key)
            whole = mw * self.workload_ns * 1e-3
            if sum(weights) == 0:
                if abs(whole) > 1e-6:
                    sys.exit(f"phase power: FAIL, {self.name}: {mw:.3f} mW on {key[1]}, which never runs")
                continue
            for phase, weight in enumerate(weights):
                energy[part][phase] += whole * weight / sum(weights)
        return energy

    def phase_total(self, phase):
        return sum(self.energy[part][phase] for part in PARTS)

    def check(self):
        signed_off = self.power_mw * self.workload_ns * 1e-3
        total = sum(self.phase_total(phase) for phase in range(len(PHASES)))
        covered = sum(self.lengths)
        notes = [f"{self.name}: sign-off gives {self.power_mw:.3f} mW over {self.workload_ns:.3f} ns, "
                 f"{signed_off:.1f} nJ.", f"{self.name}: the phases last {covered:.3f} ns and add up to {total:.1f} nJ "
                 f"({100.0 * (total - signed_off) / signed_off:+.4f}%)."]
        if abs(covered - self.workload_ns) > TOLERANCE * self.workload_ns:
            sys.exit(f"phase power: FAIL, {self.name}: the phases last {covered:.3f} ns, the workload "
                     f"{self.workload_ns:.3f} ns")
        if abs(total - signed_off) > TOLERANCE * signed_off:
            sys.exit(f"phase power: FAIL, {self.name}: the phases add up to {total:.1f} nJ, sign-off gives "
                     f"{signed_off:.1f} nJ")
        return notes


def version_table(version):
    rows = []
    for phase, label in enumerate(PHASES):
        total = version.phase_total(phase)
        rows.append([label, version.cycles[phase], f"{version.lengths[phase]:.1f}"]
                    + [f"{version.energy[part][phase]:.1f}" for part in PARTS]
                    + [f"{total:.1f}", f"{total / version.lengths[phase] * 1e3:.2f}"])
    total = sum(version.phase_total(phase) for phase in range(len(PHASES)))
    rows.append(["run", sum(version.cycles), f"{sum(version.lengths):.1f}"]
                + [f"{sum(version.energy[part]):.1f}" for part in PARTS]
                + [f"{total:.1f}", f"{total / sum(version.lengths) * 1e3:.2f}"])
    return csv_table(f"Energy by phase of the workload, {version.label}, run {version.name}, tt",
                     ["phase", "cycles", "ns", "evenly over time (nJ)", "gated regions (nJ)", "SRAM clock pins (nJ)",
                      "nJ", "mW"], rows)


def comparison_table(release, revision):
    rows = []
    for phase in list(range(len(PHASES))) + [None]:
        if phase is None:
            label, length = "run", sum(release.lengths)
            before = sum(release.phase_total(p) for p in range(len(PHASES)))
            after = sum(revision.phase_total(p) for p in range(len(PHASES)))
        else:
            label, length = PHASES[phase], release.lengths[phase]
            before, after = release.phase_total(phase), revision.phase_total(phase)
        rows.append([label, f"{length:.1f}", f"{before / length * 1e3:.2f}", f"{before:.1f}",
                     f"{after / length * 1e3:.2f}", f"{after:.1f}", f"{(before - after) / length * 1e3:.2f}",
                     f"{before - after:.1f}", f"{100.0 * (before - after) / before:.1f}"])
    return csv_table(
        f"Power by phase of the workload, {release.label} (run {release.name}) and {revision.label} "
        f"(run {revision.name}), tt",
        ["phase", "ns", f"{release.label} mW", f"{release.label} nJ", f"{revision.label} mW", f"{revision.label} nJ",
         "saving mW", "saving nJ", "saving %"], rows)


def share_table(versions):
    keys = sorted({key for version in versions for key in version.shares},
                  key=lambda key: (PARTS.index(key[0]), key[1][0], key[1][1] or ""))
    rows = []
    for part, (kind, name) in keys:
        what = "time" if kind == "time" else f"open cycles of {name}" if kind == "gate" else f"clock edges at {name}"
        rows.append([what] + [f"{version.shares[(part, (kind, name))]:.3f}" if (part, (kind, name)) in version.shares
                              else "" for version in versions])
    rows.append(["total"] + [f"{sum(version.shares.values()):.3f}" for version in versions])
    return csv_table("Power shared out by each count (mW)",
                     ["shared by"] + [f"{version.label} (run {version.name})" for version in versions], rows)


def main():
    parser = argparse.ArgumentParser()
    defaults = {
        "release": ("build/signoff/lp0", "build/flow-eco1/etr.def", "signoff/etr_eco1.toml",
                    "build/lp-phases/release-1.3"),
        "revision": ("build/signoff/etr-lp", "build/flow-etr-lp/etr.def", "signoff/etr-lp.toml",
                     "build/lp-phases/revision"),
    }
    for version, (run, def_file, config, phases) in defaults.items():
        parser.add_argument(f"--{version}-run", default=run, help="sign-off output folder of a power check")
        parser.add_argument(f"--{version}-name", help="run name for the tables (default: the run folder's name)")
        parser.add_argument(f"--{version}-def", default=def_file)
        parser.add_argument(f"--{version}-config", default=config)
        parser.add_argument(f"--{version}-phases", default=phases, help="run folder of tools/workload_phases.sh")
        parser.add_argument(f"--{version}-power-mw", type=float, help="in place of the run's report.json")
        parser.add_argument(f"--{version}-workload-ns", type=float, help="in place of the run's report.json")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the platform's and the SRAM's)")
    parser.add_argument("--liberty", nargs="*", help="tt Liberty of the cells and macros")
    parser.add_argument("--out", default="build/lp-phase-power/phase_power.rst")
    arguments = vars(parser.parse_args())

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_root = f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros"
    lefs = arguments["lef"] or [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                                f"{sram_root}/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
    liberties = arguments["liberty"] or [
        f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        f"{sram_root}/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]

    versions = []
    for version, label in (("release", "release 1.3"), ("revision", "revision")):
        option = {field: arguments[f"{version}_{field}"]
                  for field in ("name", "run", "def", "config", "phases", "power_mw", "workload_ns")}
        versions.append(Version(label, option["name"], option["run"], option["def"], option["config"],
                                option["phases"], option["power_mw"], option["workload_ns"], lefs, liberties))
    release, revision = versions
    if release.cycles != revision.cycles or release.lengths != revision.lengths:
        sys.exit("phase power: FAIL, the two versions do not run the same phases cycle for cycle")

    notes = [note for version in versions for note in version.check()]
    notes += ["Leakage, the fixed SRAM figure (power.macro_mw), the trunk and the ungated regions are shared by time.",
              "A clock gate's internal power is shared by time too, because its clock pin sees every edge, and its "
              "switching power by its open cycles.",
              "An SRAM's power besides its clock pins and leakage goes with its bank gate's open cycles."]
    text = [f".. generated by scripts/phase_power.py from runs {release.name} and {revision.name}\n",
            "\n".join(LIMITS) + "\n",
            comparison_table(release, revision), version_table(release), version_table(revision),
            share_table(versions), "\n".join(notes) + "\n"]

    os.makedirs(os.path.dirname(arguments["out"]) or ".", exist_ok=True)
    open(arguments["out"], "w").write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The scan shift simulation must reject a stitched netlist in which one link of chain 2 skips a flop."""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAIN = 2

INSTANCE = re.compile(r"^ (sky130_\w+) (\S+)\s+\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Q", "X", "Y"}


def parse(text):
    """Instances as (cell, name, pins, start, end), and the driver of every net."""
    instances, drivers = [], {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.start(), match.end()))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net.strip()] = len(instances) - 1
    return instances, drivers


def chain_order(instances, drivers, chain):
    """Scan flops of one chain from scan_in onwards, found back from scan_out through flops and buffers."""
    order, net = [], f"scan_out[{chain}]"
    while not net.startswith("scan_in["):
        if net not in drivers:
            raise SystemExit(f"chain {chain} is broken at net {net}")
        index = drivers[net]
        cell, _, pins, _, _ = instances[index]
        if re.search(r"__sdf", cell):
            order.append(index)
            net = pins["SCD"].strip()
        elif re.search(r"__(buf|clkbuf|inv|clkinv|bufinv)_", cell):
            net = pins["A"].strip()
        else:
            raise SystemExit(f"chain {chain} passes a {cell}")
    return order[::-1]


def cut(text):
    """The netlist with one flop in the middle of the chain fed from its predecessor's scan input."""
    instances, drivers = parse(text)
    order = chain_order(instances, drivers, CHAIN)
    for position in range(len(order) // 2, len(order)):
        flop, previous = instances[order[position]], instances[order[position - 1]]
        if flop[2]["SCD"].strip() == previous[2]["Q"].strip():
            break
    else:
        raise SystemExit(f"no direct link in chain {CHAIN}")
    _, name, pins, start, end = flop
    body = text[start:end]
    rewired = body.replace(f".SCD({pins['SCD']})", f".SCD({previous[2]['SCD']})", 1)
    return text[:start] + rewired + text[end:], name.strip(), previous[1].strip(), len(order)


def main():
    good = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/flow/etr_place.v")
    place_log = os.path.join(ROOT, "build/flow/logs/sky130hd/etr/base/3_1_place_gp_skip_io.log")
    build = os.path.join(ROOT, "build/verify/scan_cut")
    os.makedirs(build, exist_ok=True)
    text, flop, skipped, length = cut(open(good).read())
    bad = os.path.join(build, "etr_place.v")
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"chain {CHAIN} ({length} flops): {flop} now takes the scan input of {skipped}, which it skips")
    result = subprocess.run([os.path.join(ROOT, "tools/scan_shift.sh"), bad, place_log, build],
                            capture_output=True, text=True)
    print(result.stdout)
    failed = {int(chain) for chain in re.findall(r"^chain (\d), edge", result.stdout, re.M)}
    if result.returncode == 0 or failed != {CHAIN}:
        print(f"the shift simulation did not reject chain {CHAIN} alone (exit {result.returncode}, chains {sorted(failed)})")
        return 1
    print(f"the shift simulation rejects chain {CHAIN}, one flop short")
    return 0


if __name__ == "__main__":
    sys.exit(main())

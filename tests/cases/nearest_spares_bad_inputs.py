#!/usr/bin/env python3
"""Run scripts/nearest_spares.py on bad inputs against a DEF with spares, and expect a failure with its reason each time."""

import os
import re
import subprocess
import sys
import tempfile

if len(sys.argv) != 3:
    sys.exit("usage: nearest_spares_bad_inputs.py DEF LIBERTY")
def_file, liberty = sys.argv[1:]
script = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "nearest_spares.py")
with open(def_file) as source:
    text = source.read()
die = re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
micron = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
right = int(die.group(1)) / micron


def without_spares(text):
    body = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    kept = [line for line in re.split(r"(?<=;)\n", body.group(1)) if not re.match(r"\s*-\s+spare_", line)]
    return text[:body.start(1)] + "\n".join(kept) + "\n" + text[body.end(1):]


def resized(text):
    return re.sub(r"(-\s+spare_\w+_nand2_2_0\s+)sky130_fd_sc_hd__nand2_2\b", r"\1sky130_fd_sc_hd__nand2_1", text, count=1)


failures = 0
with tempfile.TemporaryDirectory() as folder:
    bare = os.path.join(folder, "no_spares.def")
    with open(bare, "w") as target:
        target.write(without_spares(text))
    sized = os.path.join(folder, "resized.def")
    with open(sized, "w") as target:
        target.write(resized(text))
    cases = [
        ("unknown instance", ["--def", def_file, "--instance", "u_corr.no_such_cell"],
         "no instance u_corr.no_such_cell"),
        ("point outside the die", ["--def", def_file, "--point", f"{right + 5:g}", "100"], "lies outside the die"),
        ("DEF without spares", ["--def", bare, "--point", "100", "100"], "no spare cells (spare_*)"),
        ("resized spare", ["--def", sized, "--summary", "--liberty", liberty], "that its name gives"),
    ]
    for name, options, expected in cases:
        run = subprocess.run([sys.executable, script] + options, capture_output=True, text=True)
        if run.returncode != 0 and expected in run.stderr:
            print(f"{name}: fails as expected ({run.stderr.strip()})")
        else:
            failures += 1
            print(f"{name}: MISSED, exit {run.returncode}, {run.stderr.strip() or run.stdout.strip()[:200]}")
if failures:
    sys.exit(f"nearest spares cases: {failures} missed")
print("nearest spares cases: pass")

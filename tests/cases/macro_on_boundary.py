#!/usr/bin/env python3
"""The floorplan check must reject a placed DEF, of the variant given after it, whose north-east macro is moved onto the
core's east edge."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MACRO_WIDTH_UM = 683.1


def move_to_east_edge(text, core_right_um):
    """The DEF with the easternmost macro of the top row placed flush with the core's east edge."""
    placed = re.findall(r"^    - (\S+) sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not placed:
        raise SystemExit("no placed sram in the DEF")
    name, x, y, orient = max(placed, key=lambda entry: (int(entry[2]), int(entry[1])))
    east = round((core_right_um - MACRO_WIDTH_UM) * 1000)
    old = f"    - {name} sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( {x} {y} ) {orient} ;"
    new = f"    - {name} sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( {east} {y} ) {orient} ;"
    return text.replace(old, new), name


def main():
    good = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/flow/etr_place.def")
    variant = sys.argv[2] if len(sys.argv) > 2 else "base"
    flow_dir = os.path.dirname(os.path.abspath(good))
    config = os.path.join(ROOT, "flow/config.mk")
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    from check_floorplan import read_config
    core_right = float(read_config(config, variant, flow_dir)["CORE_AREA"].split()[2])
    text, name = move_to_east_edge(open(good).read(), core_right)
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as bad:
        bad.write(text)
    try:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"),
                                 "--def", bad.name, "--config", config, "--variant", variant, "--flow-dir", flow_dir],
                                capture_output=True, text=True)
    finally:
        os.unlink(bad.name)
    print(result.stdout)
    expected = f"macro {name} has pins on its east edge 0.0 um from the core boundary"
    if result.returncode == 0 or expected not in result.stdout:
        print(f"the check did not reject {name} on the core's east edge")
        return 1
    print(f"the check rejects {name} on the core's east edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())

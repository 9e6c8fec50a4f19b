#!/usr/bin/env bash
# writes a copy of the low-power revision whose read-port gates lose the trailing edge: the bank's read term is
# take_update or take_read alone, so each read-port enable closes one cycle early
set -euo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/cases/sram_gate_early.sh DESIGN_JSON FOLDER}
folder=${2:?usage: tests/cases/sram_gate_early.sh DESIGN_JSON FOLDER}

rm -rf "$folder"
mkdir -p "$folder/rtl"

python3 - "$design" "$folder" <<'PYTHON'
import json
import os
import shutil
import sys

path, folder = sys.argv[1:]
design = json.load(open(path))
files = []
for name in design["files"]:
    copy = os.path.join(folder, "rtl", os.path.basename(name))
    shutil.copyfile(name, copy)
    files.append(copy)
design["files"] = files

bank = os.path.join(folder, "rtl", "bank.sv")
text = open(bank).read()
old = "assign sram_rd_active = take_update || take_read || look_update || look_read;"
new = "assign sram_rd_active = take_update || take_read;"
if text.count(old) != 1:
    sys.exit(f"{bank}: '{old}' is not found exactly once")
open(bank, "w").write(text.replace(old, new))

json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
PYTHON

grep -n "assign sram_rd_active" "$folder/rtl/bank.sv"

#!/usr/bin/env bash
# writes a copy of the low-power revision whose read-port gates take their enable from what loads the read select
# (upd_valid or rd_en), one cycle early, so each gate closes one cycle before the last read of a burst
set -euo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/cases/sram_gate_early.sh DESIGN_JSON FOLDER}
folder=${2:?usage: tests/cases/sram_gate_early.sh DESIGN_JSON FOLDER}

rm -rf "$folder"
mkdir -p "$folder/rtl"

python3 - "$design" "$folder" <<'PYTHON'
import json
import os
import re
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

etr = os.path.join(folder, "rtl", "etr.sv")
text = open(etr).read()

# rd_en is declared with the banks, after the gates, so the early select is assigned there
edits = [
    ("  logic [7:0] sram_rd_sel;\n", "  logic [7:0] sram_rd_sel;\n  logic [7:0] sram_rd_early;\n"),
    ("  logic [7:0]       bank_busy;\n",
     "  logic [7:0]       bank_busy;\n\n  assign sram_rd_early = upd_valid | rd_en;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{etr}: '{old.strip()}' is not found exactly once")
    text = text.replace(old, new)

enable = re.compile(r"(\.en\s*\(en_bank\[\d\] & )sram_rd_sel(\[\d\]\))")
text, count = enable.subn(r"\1sram_rd_early\2", text)
if count != 8:
    sys.exit(f"{etr}: {count} read-port gate enables found, 8 expected")
open(etr, "w").write(text)

json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
PYTHON

grep -n "sram_rd_early" "$folder/rtl/etr.sv"

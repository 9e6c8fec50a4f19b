#!/usr/bin/env bash
# writes a copy of the patched RTL in which sat_any also rises with acq_start, and a design.json for it, so the
# sat_any checker must fire on the first ACQ_START of any run; bit 6 is masked in that cycle, so the bench's own
# checks still pass
set -euo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/cases/sat_any_check.sh DESIGN_JSON FOLDER}
folder=${2:?usage: tests/cases/sat_any_check.sh DESIGN_JSON FOLDER}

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

seq = os.path.join(folder, "rtl", "seq.sv")
text = open(seq).read()
old = "sat_any <= sat_drop_any;"
if text.count(old) != 1:
    sys.exit(f"{seq}: '{old}' is not found exactly once")
open(seq, "w").write(text.replace(old, "sat_any <= sat_drop_any | take_acq_start;"))

json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
PYTHON

grep -n "sat_any <= " "$folder/rtl/seq.sv"

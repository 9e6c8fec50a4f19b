#!/usr/bin/env bash
# the span case on a copy of the design whose log code of V ignores bit 28 of V: every span run must end in the
# bench's own failure message
set -uo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/sweep/span_mutant.sh DESIGN_JSON}
build=${SWEEP_BUILD:-build/sweep-span-mutant}
copy=$build/src

[ -f "$design" ] || { echo "no design file $design"; exit 1; }
rm -rf "$copy"
mkdir -p "$copy/rtl"

# the design's files side by side in the copy, which its own design.json names
python3 - "$design" "$copy" <<'PYTHON' || { echo "span mutant: the copy of $design failed"; exit 1; }
import json
import os
import shutil
import sys

path, folder = sys.argv[1:]
design = json.load(open(path))
files = []
for name in design["files"]:
    target = f"{folder}/rtl/{os.path.basename(name)}"
    if os.path.exists(target):
        sys.exit(f"two files named {os.path.basename(name)}")
    shutil.copyfile(name, target)
    files.append(target)
design["files"] = files
json.dump(design, open(f"{folder}/design.json", "w"), indent=2)
open(f"{folder}/design.json", "a").write("\n")
PYTHON

# V is the lag-2 sum of a tracking window, so bit 28 is cleared where that sum enters the reference code alone
corr=$(python3 -c 'import json, sys; print(next(name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/corr.sv")))' "$copy/design.json") \
  || { echo "span mutant: $design has no corr.sv"; exit 1; }
original=$(python3 -c 'import json, sys; print(next(name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/corr.sv")))' "$design")
sed -i 's/reference_code = log_code(accumulator\[2\]\[SUM_BITS-2:0\]);/reference_code = log_code(accumulator[2][SUM_BITS-2:0] \& ~((SUM_BITS - 1)'"'"'(1) << 28));/' "$corr"
changed=$(diff "$original" "$corr" | grep -c '^>')
[ "$changed" -eq 1 ] || { echo "span mutant: the edit changed $changed lines of $corr, not 1"; exit 1; }
diff "$original" "$corr" | grep '^>'

SWEEP_BUILD=$build/runs tests/sweep/fails_on.sh "$copy/design.json" span

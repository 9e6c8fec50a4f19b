#!/usr/bin/env bash
# Copies the frozen RTL, model and programs to a folder under build/, applies the patches of eco/ (or of the folders
# given after the target, in order) and writes the bench programs again from the patched model. The copy's
# design.json names its own files from the project's root, and the bench itself is the project's tb/, unchanged.
# Files whose content is unchanged keep their dates, so that what depends on them is not redone.
set -euo pipefail

cd "$(dirname "$0")/.."
target=${1:?usage: scripts/eco_source.sh FOLDER [PATCH_FOLDER...]}
shift
patch_folders=("${@:-eco}")
# a staging folder of its own, since the outlines' builds can make the copy side by side
mkdir -p "$(dirname "$target")"
staging=$(mktemp -d "$(dirname "$target")/source.XXXXXX")
cp -r rtl model tests design.json "$staging"/

for patch in $(for folder in "${patch_folders[@]}"; do ls "$folder"/*.patch; done); do
  patch -d "$staging" -p1 -s --no-backup-if-mismatch < "$patch" || { echo "eco source: $patch does not apply"; exit 1; }
done

# the programs of every run, from the patched model
(cd "$staging" && python3 model/make_cases.py --out tests/cases > /dev/null)

python3 - "$staging/design.json" "$target" <<'PYTHON'
import json
import sys

path, folder = sys.argv[1:]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
bench = design["bench"]
bench["data"] = [f"{folder}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{run} +cases={folder}/tests/cases" for run in bench["plusargs"]]
for key in ("model",):
    design[key] = f"{folder}/{design[key]}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON

mkdir -p "$target"
rsync -rc --delete "$staging"/ "$target"/
rm -rf "$staging"

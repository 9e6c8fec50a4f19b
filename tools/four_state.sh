#!/usr/bin/env bash
# usage: tools/four_state.sh [RTL_FOLDER [RUN [BUILD_FOLDER]]]
# BENCH_DESIGN names another design.json whose files are named from the project's root (default design.json).
set -euo pipefail

cd "$(dirname "$0")/.."
rtl_folder=${1:-rtl}
design=${BENCH_DESIGN:-design.json}
run=${2:-+test=regs}
build=${3:-build/verify/four_state}
mkdir -p "$build"

field() {
  python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))' "$1" "$design"
}

mapfile -t rtl < <(field '"\n".join(design["files"])' | sed "s|^rtl/|$rtl_folder/|")
mapfile -t bench < <(field '"\n".join(design["bench"]["files"])')
top=$(field 'design["bench"]["top"]')
period=$(field 'design["clocks"][0]["period_ns"]')
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$build/four_state.log

status=0
# shellcheck disable=SC2086
poppy sim --top "$top" --timescale 1ns/1ps --seed 1 +define+FUNCTIONAL +define+UNIT_DELAY= \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" "${bench[@]}" \
  $run "+period_ns=$period" > "$log" 2>&1 || status=$?

grep -e '^ERROR' -e '^BENCH' "$log" | head -n 12 || true
last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' -e ': warning: ' -e '^\s*$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "four-state run $run failed on $rtl_folder (exit $status), see $log"
  exit 1
fi
echo "four-state run $run passed on $rtl_folder: no control output unknown after reset"

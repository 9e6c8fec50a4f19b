#!/usr/bin/env bash
# usage: tools/scan_shift.sh [NETLIST [PLACE_LOG [BUILD_FOLDER]]]
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/etr_place.v}
place_log=${2:-build/flow/logs/sky130hd/etr/base/3_1_place_gp_skip_io.log}
build=${3:-build/verify/scan}
mkdir -p "$build"

for file in "$netlist" "$place_log"; do
  [ -s "$file" ] || { echo "SCAN FAIL: $file is missing or empty"; exit 1; }
done

# chain lengths as the stitch printed them
mapfile -t lengths < <(sed -n 's/^scan chain \([0-9]\): *[a-z_]* *\([0-9]*\) flops.*/+length\1=\2/p' "$place_log")
if [ "${#lengths[@]}" -ne 6 ]; then
  echo "SCAN FAIL: $place_log gives ${#lengths[@]} chain lengths, not 6"
  exit 1
fi
printf '%s\n' "${lengths[@]}"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$build/scan_shift.log
status=0
poppy sim --top scan_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_model.sv "$netlist" tb/scan_tb.sv \
  "${lengths[@]}" > "$log" 2>&1 || status=$?

grep -e '^chain ' -e '^SCAN ' "$log" | head -n 30
last=$(grep -e '^SCAN ' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  [ -n "$last" ] || tail -n 20 "$log"
  echo "scan shift failed on $netlist (exit $status), see $log"
  exit 1
fi
echo "scan shift passed on $netlist"

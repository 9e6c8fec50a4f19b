#!/usr/bin/env bash
# Builds the testbench with Verilator and Poppy and runs every run of design.json's bench,
# or the runs named as arguments (for example "+test=pairs" "+test=resets +seed=3").
# BENCH_DESIGN names another design.json whose files are named from the project's root (default design.json).
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
design=${BENCH_DESIGN:-design.json}
threads=${THREADS:-4}
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

field() {
  python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))' "$1" "$design"
}

mapfile -t rtl < <(field '"\n".join(design["files"])')
mapfile -t bench < <(field '"\n".join(design["bench"]["files"])')
top=$(field 'design["bench"]["top"]')
period=$(field 'design["clocks"][0]["period_ns"]')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(field '"\n".join(design["bench"]["plusargs"])')
fi

# the clock gate and clock mux cells that the RTL instantiates, from the kit's own models
cells=("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

# verilator, as the sign-off bench check builds it
rm -rf "$build/verilator"
verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups "$threads" \
  --output-split-cfuncs 1000 -j "$threads" --top-module "$top" --Mdir "$build/verilator" -o bench \
  "${cells[@]}" "${rtl[@]}" "${bench[@]}" > "$build/logs/verilator.build.log" 2>&1 \
  || { grep -m 5 -e '%Error' -e 'error:' "$build/logs/verilator.build.log"; echo "verilator build failed"; exit 1; }

printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= "${cells[@]}" "${rtl[@]}" "${bench[@]}" > "$build/poppy.f"

name_of() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'
}

# a run passes when its last line of its own is BENCH PASS and nothing failed
verdict() {
  local log=$1 status=$2 last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^poppy: ' -e ': warning: ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

run_one() {
  local simulator=$1 index=$2 args=$3 name log start status seconds
  name=$(name_of "$args")
  log="$build/logs/$simulator.$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    "$build/verilator/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    poppy sim -f "$build/poppy.f" --top "$top" --timescale 1ns/1ps --seed "$((index + 1))" \
      $args "+period_ns=$period" > "$log" 2>&1 || status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-9s %-40s %-5s %6.1f s  %s\n' "$simulator" "$name" "$(verdict "$log" "$status")" "$seconds" \
    "$(grep -m 1 '^FIGURE sets_per_kcycle' "$log" || true)"
}
export -f run_one verdict name_of
export build top period

for simulator in verilator poppy; do
  for index in "${!runs[@]}"; do
    printf '%s\0%s\0%s\0' "$simulator" "$index" "${runs[$index]}"
  done
done | xargs -0 -n 3 -P "$threads" bash -c 'run_one "$@"' _ | sort | tee "$build/logs/summary.txt"

cpu=$(cat "$build"/logs/verilator.*.log | sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' | paste -sd+ | bc)
echo "verilator cpu time of all runs: ${cpu:-unknown} s" | tee -a "$build/logs/summary.txt"

if grep -q ' FAIL ' "$build/logs/summary.txt"; then
  exit 1
fi

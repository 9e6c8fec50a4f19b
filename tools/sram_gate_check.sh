#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/lp-gate-check
source_design=build/etr-lp/src/design.json
checker=lowpower/sram_gate_check.sv
failed=0

fail() {
  echo "sram gate check: $*"
  failed=1
}

log_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'
}

[ -s "$source_design" ] || { echo "sram gate check: FAIL, no $source_design (make lp-source)"; exit 1; }
mkdir -p "$folder"

# revision with the checker as one more bench file
python3 - "$source_design" "$checker" "$folder/design.json" <<'PYTHON'
import json
import sys

source, checker, target = sys.argv[1:]
design = json.load(open(source))
design["bench"]["files"].append(checker)
json.dump(design, open(target, "w"), indent=2)
PYTHON
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$folder/design.json")
[ "${#runs[@]}" -gt 0 ] || { echo "sram gate check: FAIL, no runs in $source_design"; exit 1; }

start=$(date +%s)
BENCH_DESIGN=$folder/design.json BENCH_BUILD=$folder/lp tools/run_bench.sh || fail "a run of the revision failed"

# every run must have ended with the checker's totals and no hit
for simulator in verilator poppy; do
  for run in "${runs[@]}"; do
    log=$folder/lp/logs/$simulator.$(log_name "$run").log
    if [ ! -r "$log" ]; then
      fail "no log of $simulator, $run"
      continue
    fi
    hits=$(grep -c 'sram gate check:' "$log")
    totals=$(grep -cE '^FIGURE (bank[0-3]_open|sram[0-7]_(wr|rd)_closed)_cycles [0-9]+$' "$log")
    [ "$hits" -eq 0 ] || fail "$simulator, $run: the checker fired $hits times"
    [ "$totals" -eq 20 ] || fail "$simulator, $run: $totals of the checker's 20 totals in $log"
    grep -q '^BENCH PASS$' "$log" || fail "$simulator, $run: no BENCH PASS"
  done
done

# cycles with the bank gate open and the port gate closed
python3 - "$folder/lp/logs" <<'PYTHON' | tee "$folder/closed_cycles.txt"
import glob
import os
import re
import sys

for log in sorted(glob.glob(os.path.join(sys.argv[1], "*.test=*.log"))):
    figures = dict(re.findall(r"^FIGURE (\w+_cycles) (\d+)$", open(log).read(), re.M))
    if len(figures) != 20:
        continue
    open_cycles = sum(int(figures[f"bank{sram // 2}_open_cycles"]) for sram in range(8)) * 2
    closed = sum(int(value) for name, value in figures.items() if name.endswith("_closed_cycles"))
    name = os.path.basename(log)[:-4].split(",cases=")[0]
    share = 100 * closed / max(open_cycles, 1)
    print(f"{name:42} {closed:8} of {open_cycles:8} open port cycles closed ({share:.1f}%)")
    if "test=workload" in name:
        for sram in range(8):
            bank = int(figures[f"bank{sram // 2}_open_cycles"])
            ports = "  ".join(f"{side} {int(figures[f'sram{sram}_{side}_closed_cycles']):6}" for side in ("wr", "rd"))
            print(f"    sram{sram}: bank gate {sram // 2} open {bank:6}, closed  {ports}")
PYTHON
echo "sram gate check: revision, ${#runs[@]} runs in each simulator, $(( $(date +%s) - start )) s"

# bad copy: read-port gates one cycle early, seen in an acquisition (workload) and a readout (regs)
tests/cases/sram_gate_early.sh "$folder/design.json" "$folder/bad" > /dev/null \
  || { echo "sram gate check: FAIL, no bad copy"; exit 1; }
bad_runs=()
for run in "${runs[@]}"; do
  case "$run" in
    "+test=workload "* | "+test=regs "*) bad_runs+=("$run") ;;
  esac
done
[ "${#bad_runs[@]}" -eq 2 ] || fail "the workload and regs runs are not both in $source_design"
start=$(date +%s)
BENCH_DESIGN=$folder/bad/design.json BENCH_BUILD=$folder/bad/bench tools/run_bench.sh "${bad_runs[@]}"
[ $? -ne 0 ] || fail "every run passed on the bad copy"
for simulator in verilator poppy; do
  for run in "${bad_runs[@]}"; do
    log=$folder/bad/bench/logs/$simulator.$(log_name "$run").log
    case "$run" in
      "+test=workload "*) pattern='sram[0-7]_rd in (ACQUIRE|DRAIN) selected at' ;;
      *) pattern='sram[0-7]_rd in READOUT selected at' ;;
    esac
    hit=$(grep -m 1 -oE "sram gate check: $pattern.*" "$log" 2>/dev/null)
    if [ -n "$hit" ]; then
      echo "sram gate check: $simulator, ${run%% *} on the bad copy: ${hit#sram gate check: }"
    else
      fail "the checker did not fire in $simulator, $run on the bad copy (${log})"
    fi
  done
done
echo "sram gate check: bad copy, $(( $(date +%s) - start )) s"

if [ "$failed" -ne 0 ]; then
  echo "SRAM GATE CHECK FAIL"
  exit 1
fi
echo "SRAM GATE CHECK PASS"

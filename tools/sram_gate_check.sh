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

# the checker's 20 totals and its count of checked cycles, which a run that ended early lacks
totals_ok() {
  local log=$1 totals checked
  totals=$(grep -cE '^FIGURE (bank[0-3]_open|sram[0-7]_(wr|rd)_closed)_cycles [0-9]+$' "$log")
  checked=$(sed -n 's/^FIGURE gate_checked_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  [ "$totals" -eq 20 ] && [ "${checked:-0}" -gt 0 ]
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
    [ "$hits" -eq 0 ] || fail "$simulator, $run: the checker fired $hits times"
    totals_ok "$log" || fail "$simulator, $run: the checker's totals are missing or no cycle was checked in $log"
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
    total = r"^FIGURE ((?:bank\d_open|sram\d_(?:wr|rd)_closed)_cycles) (\d+)$"
    figures = dict(re.findall(total, open(log).read(), re.M))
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
            ports = []
            for side in ("wr", "rd"):
                shut = int(figures[f"sram{sram}_{side}_closed_cycles"])
                ports.append(f"{side} open {bank - shut:5} closed {shut:6}")
            print(f"    sram{sram}: bank gate {sram // 2} open {bank:6}, " + ", ".join(ports))
PYTHON
echo "sram gate check: revision, ${#runs[@]} runs in each simulator, $(( $(date +%s) - start )) s"

# bad copies in an acquisition run (workload) and a readout run (regs)
# Verilator stops at its first $error unless the error limit is raised, and the hits of every phase are wanted.
bad_runs=()
for run in "${runs[@]}"; do
  case "$run" in
    "+test=workload "* | "+test=regs "*) bad_runs+=("$run +verilator+error+limit+100000") ;;
  esac
done
[ "${#bad_runs[@]}" -eq 2 ] || fail "the workload and regs runs are not both in $source_design"

for copy in early always late_load; do
  start=$(date +%s)
  if ! tests/cases/sram_gate_$copy.sh "$folder/design.json" "$folder/$copy" > /dev/null; then
    fail "$copy: no copy from tests/cases/sram_gate_$copy.sh"
    continue
  fi
  BENCH_DESIGN=$folder/$copy/design.json BENCH_BUILD=$folder/$copy/bench tools/run_bench.sh "${bad_runs[@]}"
  [ $? -ne 0 ] || fail "$copy: every run passed"

  for simulator in verilator poppy; do
    for run in "${bad_runs[@]}"; do
      log=$folder/$copy/bench/logs/$simulator.$(log_name "$run").log
      where="$simulator, ${run%% *} on the copy $copy"
      if [ ! -r "$log" ]; then
        fail "$where: no log"
        continue
      fi
      totals_ok "$log" || fail "$where: the run did not end with the checker's totals ($log)"
      case "$run" in
        "+test=workload "*) phase='(ACQUIRE|DRAIN)' ;;
        *) phase=READOUT ;;
      esac
      hits=$(grep -c 'sram gate check:' "$log")

      # the late load leaves the gates as they are, so the bench itself must fail and the checker stay silent
      if [ "$copy" = late_load ]; then
        error=$(grep -m 1 '^ERROR at ' "$log")
        if [ "$hits" -eq 0 ] && [ -n "$error" ] && grep -q '^BENCH FAIL' "$log"; then
          echo "sram gate check: $where: ${error#ERROR at }"
        else
          fail "$where: the bench did not fail alone ($hits checker hits, $log)"
        fi
        continue
      fi

      # every hit must be of the copy's own kind, and one of them in the run's phase
      if [ "$copy" = early ]; then
        kind='sram[0-7]_rd in [A-Z]+ missing trailing edge at '
        wanted="sram[0-7]_rd in $phase missing trailing edge at "
      else
        kind='sram0_rd in [A-Z]+ extra edge at '
        wanted="sram0_rd in $phase extra edge at "
      fi
      matching=$(grep -cE "sram gate check: $kind" "$log")
      hit=$(grep -m 1 -oE "sram gate check: $wanted.*" "$log")
      if [ "$hits" -eq 0 ] || [ -z "$hit" ]; then
        fail "$where: the checker did not fire in $phase ($log)"
      elif [ "$matching" -ne "$hits" ]; then
        fail "$where: $(( hits - matching )) of $hits hits are of another kind ($log)"
      else
        echo "sram gate check: $where, $hits hits: ${hit#sram gate check: }"
      fi
    done
  done
  echo "sram gate check: copy $copy, $(( $(date +%s) - start )) s"
done

if [ "$failed" -ne 0 ]; then
  echo "SRAM GATE CHECK FAIL"
  exit 1
fi
echo "SRAM GATE CHECK PASS"

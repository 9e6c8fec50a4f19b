#!/usr/bin/env bash
# every run of the patched design with the sat_any checker bound into seq, in Verilator and Poppy, then the checker on
# the bad copy of tests/cases/sat_any_check.sh, where it must fire in both
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/sat-check
source_design=build/eco1/src/design.json
checker=grade90/sat_any_check.sv
failed=0

fail() {
  echo "sat_any check: $*"
  failed=1
}

[ -s "$source_design" ] || { echo "sat_any check: FAIL, no $source_design (make eco-source)"; exit 1; }
mkdir -p "$folder"

# patched design with the checker as one more bench file
python3 - "$source_design" "$checker" "$folder/design.json" <<'PYTHON'
import json
import sys

source, checker, target = sys.argv[1:]
design = json.load(open(source))
design["bench"]["files"].append(checker)
json.dump(design, open(target, "w"), indent=2)
PYTHON

start=$(date +%s)
BENCH_DESIGN=$folder/design.json BENCH_BUILD=$folder/eco tools/run_bench.sh || fail "a run of the patched design failed"
runs=$(grep -cE '^(verilator|poppy) +test=' "$folder/eco/logs/summary.txt")
expected=$(( 2 * $(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$folder/design.json") ))
[ "$runs" -eq "$expected" ] || fail "$runs runs reported, $expected expected"
hits=$(cat "$folder"/eco/logs/*.test=*.log | grep -c 'sat_any check:')
[ "$hits" -eq 0 ] || fail "the checker fired $hits times on the patched design"
echo "sat_any check: patched design, $runs runs, checker hits $hits, $(( $(date +%s) - start )) s"

# bad copy: sat_any also set by the accepted ACQ_START
tests/cases/sat_any_check.sh "$folder/design.json" "$folder/bad" || { echo "sat_any check: FAIL, no bad copy"; exit 1; }
bad_runs=("+test=sat_irq +test_mode +cases=build/eco1/src/tests/cases" "+test=gaps +cases=build/eco1/src/tests/cases")
BENCH_DESIGN=$folder/bad/design.json BENCH_BUILD=$folder/bad/bench tools/run_bench.sh "${bad_runs[@]}"
[ $? -ne 0 ] || fail "every run passed on the bad copy"
for simulator in verilator poppy; do
  for test in sat_irq gaps; do
    log=$(ls "$folder"/bad/bench/logs/"$simulator".test="$test"*.log 2>/dev/null | head -n 1)
    if [ -n "$log" ] && grep -q 'sat_any check: sat_any 1 and acq_start 1' "$log"; then
      echo "sat_any check: $simulator, $test on the bad copy: $(grep -m 1 'sat_any check:' "$log")"
    else
      fail "the checker did not fire in $simulator, $test on the bad copy (${log:-no log})"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "SAT_ANY CHECK FAIL"
  exit 1
fi
echo "SAT_ANY CHECK PASS"

#!/usr/bin/env bash
# the proof passes only with prove at PASS, and with bad and reach at FAIL, each with a trace
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/sat-check/formal
[ -d build/eco1/src/rtl ] || { echo "sat_any proof: FAIL, no build/eco1/src/rtl (make eco-source)"; exit 1; }
mkdir -p "$folder"
tests/cases/sat_any_check.sh build/eco1/src/design.json "$folder/bad" > /dev/null \
  || { echo "sat_any proof: FAIL, no bad copy"; exit 1; }

rm -rf "$folder"/sat_any_*
start=$(date +%s)
(cd formal && TMPDIR=/tmp sby -f -j 3 --prefix "../$folder/sat_any" sat_any.sby) > "$folder/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))

failed=0
for expected in prove:PASS bad:FAIL reach:FAIL; do
  task=${expected%%:*}
  status=$(cut -d ' ' -f 1 "$folder/sat_any_$task/status" 2>/dev/null)
  trace=$(ls "$folder/sat_any_$task"/engine_0/trace.vcd 2>/dev/null)
  echo "sat_any proof: $task ${status:-no status}, expected ${expected#*:}${trace:+, trace $trace}"
  [ "$status" = "${expected#*:}" ] || failed=1
done
grep -h 'failed assertion' "$folder"/sat_any_*/logfile.txt | sed 's/^.*summary: *//'

if [ "$failed" -ne 0 ]; then
  echo "SAT_ANY PROOF FAIL ($seconds s, see $folder/sby.log)"
  exit 1
fi
echo "SAT_ANY PROOF PASS ($seconds s)"

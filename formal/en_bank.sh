#!/usr/bin/env bash
# The en_bank term of the low-power revision's SRAM port gate enables, by an unbounded proof on the revision's RTL
# (formal/en_bank.sby): it passes only with prove at PASS and bad at FAIL with a trace. The bad copy's bank gates
# leave out the readout's busy term, so that a readout aborted with a read in flight closes them at the next edge,
# while that read's bank registers still need one.
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/en-bank-check
rm -rf "$folder"
mkdir -p "$folder/bad"
# a copy of the revision's sources of its own, so that a make of the revision alongside does not rewrite them
scripts/eco_source.sh "$folder/src" eco rev17 rev18 rev19 lowpower > "$folder/source.log" 2>&1 \
  || { cat "$folder/source.log"; echo "EN_BANK PROOF FAIL, no copy of the revision's sources"; exit 1; }

line='      en_bank <= {4{(state_next != IDLE) | (state != IDLE) | readout_busy}};'
bad_line='      en_bank <= {4{(state_next != IDLE) | (state != IDLE)}};'
[ "$(grep -c -F -x -e "$line" "$folder/src/rtl/seq.sv")" -eq 1 ] \
  || { echo "EN_BANK PROOF FAIL, the en_bank line is not found once in seq.sv"; exit 1; }
python3 - "$folder/src/rtl/seq.sv" "$folder/bad/seq.sv" "$line" "$bad_line" <<'PYTHON'
import sys

source, target, line, bad_line = sys.argv[1:]
text = open(source).read()
open(target, "w").write(text.replace(line + "\n", bad_line + "\n"))
PYTHON
cmp -s "$folder/src/rtl/seq.sv" "$folder/bad/seq.sv" && { echo "EN_BANK PROOF FAIL, the bad copy equals seq.sv"; exit 1; }

start=$(date +%s)
(cd formal && TMPDIR=/tmp timeout "${EN_BANK_PROOF_TIMEOUT:-10800}" sby -f -j 2 --prefix "../$folder/en_bank" en_bank.sby) \
  > "$folder/sby.log" 2>&1
sby_status=$?
seconds=$(( $(date +%s) - start ))

failed=0
[ "$sby_status" -eq 124 ] && { echo "en_bank proof: timed out after $seconds s"; failed=1; }
for expected in prove:PASS bad:FAIL; do
  task=${expected%%:*}
  status=$(cut -d ' ' -f 1 "$folder/en_bank_$task/status" 2>/dev/null)
  trace=$(ls "$folder/en_bank_$task"/engine_0/trace.vcd 2>/dev/null)
  echo "en_bank proof: $task ${status:-no status}, expected ${expected#*:}${trace:+, trace $trace}"
  [ "$status" = "${expected#*:}" ] || failed=1
  [ "$task" = bad ] && [ -z "$trace" ] && { echo "en_bank proof: bad has no trace"; failed=1; }
done
grep -h 'failed assertion' "$folder"/en_bank_*/logfile.txt | sed 's/^.*summary: *//'

if [ "$failed" -ne 0 ]; then
  echo "EN_BANK PROOF FAIL ($seconds s, see $folder/sby.log)"
  exit 1
fi
echo "EN_BANK PROOF PASS ($seconds s)"

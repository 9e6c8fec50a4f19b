#!/usr/bin/env bash
# The sat_irq run of release 1.3 (eco/model.patch) in both simulators: against the frozen rtl/ it must fail, on
# bit 6 of IRQ_STATUS or IRQ_ENABLE or on sts_irq alone, and against the patched copy it must end BENCH PASS.
# Anything else, a build error or a missing program included, fails this check. Everything is built under
# build/eco-bench/check, with a patched copy of its own, so build/eco1/src is left alone.
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/eco-bench/check
run="+test=sat_irq +test_mode +cases=$folder/src/tests/cases"
failed=0

fail() {
  echo "eco bench check: $*"
  failed=1
}

rm -rf "$folder"
mkdir -p "$folder"
scripts/eco_source.sh "$folder/src" || { echo "eco bench check: FAIL, the patched copy could not be made"; exit 1; }
[ -s "$folder/src/tests/cases/sat_irq.hex" ] || { echo "eco bench check: FAIL, the patched model wrote no sat_irq program"; exit 1; }

# frozen RTL: design.json of the project's root
BENCH_BUILD=$folder/frozen tools/run_bench.sh "$run"
status=$?
[ "$status" -ne 0 ] || fail "the run passed on the frozen RTL"
[ -x "$folder/frozen/verilator/bench" ] || fail "the bench was not built on the frozen RTL (see $folder/frozen/logs/verilator.build.log)"
for simulator in verilator poppy; do
  log=$(ls "$folder"/frozen/logs/"$simulator".test=sat_irq*.log 2>/dev/null | head -n 1)
  if [ -z "$log" ]; then
    fail "no $simulator log of the run on the frozen RTL"
    continue
  fi
  # every error must be bit 6 of IRQ_STATUS (05) or IRQ_ENABLE (06), or sts_irq alone, and one must be IRQ_STATUS's
  python3 - "$log" "$simulator" <<'PYTHON' || failed=1
import re
import sys

log, simulator = sys.argv[1:]
text = open(log).read()
errors = [line for line in text.splitlines() if line.startswith("ERROR")]
status_bit = False
other = []
for line in errors:
    read = re.search(r"address (0[56]) read ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})$", line)
    pins = re.search(r"sts_irq, sts_lock, sts_busy are ([01]{3}), expected ([01]{3})$", line)
    if read and (int(read[2], 16) ^ int(read[3], 16)) & int(read[4], 16) == 0x40:
        status_bit |= read[1] == "05"
    elif pins and int(pins[1], 2) ^ int(pins[2], 2) == 0b100:
        pass
    else:
        other.append(line)
verdict = re.search(r"^BENCH FAIL.*$", text, re.M)
if not verdict or "BENCH PASS" in text or not errors:
    print(f"eco bench check: {simulator} on the frozen RTL did not end in BENCH FAIL with errors: {log}")
    sys.exit(1)
if other:
    print(f"eco bench check: {simulator} on the frozen RTL failed on more than the new bit: {other[0]}")
    sys.exit(1)
if not status_bit:
    print(f"eco bench check: {simulator} on the frozen RTL never missed IRQ_STATUS bit 6: {errors[0]}")
    sys.exit(1)
print(f"eco bench check: {simulator} on the frozen RTL fails on bit 6 alone ({len(errors)} errors), first: {errors[0]}")
PYTHON
done

# patched copy
BENCH_DESIGN=$folder/src/design.json BENCH_BUILD=$folder/eco tools/run_bench.sh "$run" || fail "the run failed on the patched copy"
for simulator in verilator poppy; do
  log=$(ls "$folder"/eco/logs/"$simulator".test=sat_irq*.log 2>/dev/null | head -n 1)
  if [ -n "$log" ] && grep -qx "BENCH PASS" "$log" && ! grep -q -e "^ERROR" -e "BENCH FAIL" "$log"; then
    echo "eco bench check: $simulator on the patched copy: BENCH PASS"
  else
    fail "$simulator on the patched copy did not end in BENCH PASS (${log:-no log})"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "ECO BENCH CHECK FAIL"
  exit 1
fi
echo "ECO BENCH CHECK PASS"

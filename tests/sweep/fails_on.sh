#!/usr/bin/env bash
# the sweep testbench on a design that lacks the mends: every run of every case named must end in the bench's own
# failure message, not in a build failure, a crash, a watchdog or a time-out
set -uo pipefail

cd "$(dirname "$0")/../.."
design=${1:?usage: tests/sweep/fails_on.sh DESIGN_JSON [CASE...]}
shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(search track stop drops)
fi
build=${SWEEP_BUILD:-build/sweep-unmended}
SWEEP_BUILD=$build tests/sweep/run.sh "$design" "${cases[@]}" > "$build.log" 2>&1
status=$?
summary=$build/logs/summary.txt

[ "$status" -eq 1 ] || { echo "sweep bench exited $status on $design"; tail -n 5 "$build.log"; exit 1; }
[ -s "$summary" ] || { echo "sweep bench left no summary"; tail -n 5 "$build.log"; exit 1; }
failed=0
for name in "${cases[@]}"; do
  runs=$(grep -c "\.case=$name\." "$summary")
  own=0
  while read -r run verdict _; do
    [ "$verdict" = FAIL ] || continue
    log=$build/logs/$run.log
    if grep -q '^BENCH FAIL' "$log" && ! grep -q '^watchdog:' "$log"; then
      own=$((own + 1))
    fi
  done < <(grep "\.case=$name\." "$summary")
  echo "$name: $own of $runs runs failed with the bench's message"
  if [ "$runs" -eq 0 ] || [ "$own" -ne "$runs" ]; then
    failed=1
  fi
done
[ "$failed" -eq 0 ] && echo "sweep bench: every case fails on $design"
exit "$failed"

#!/usr/bin/env bash
# the sign-off command and every tool that the flow and the checks call; the project's scripts need Python's standard library only
set -u

missing=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ "$missing" -ne 0 ]; then
  echo "tool check: FAIL"
  exit 1
fi
echo "tool check: pass"

#!/usr/bin/env bash
# the tool check must fail, and name the sign-off command, on a PATH that holds no tool
set -u

cd "$(dirname "$0")/../.."
empty=$(mktemp -d)
output=$(PATH=$empty /bin/bash tools/check_tools.sh 2>&1)
status=$?
rmdir "$empty"
echo "$output" | tail -n 3

if [ "$status" -ne 1 ]; then
  echo "tool check exited $status on an empty PATH, not 1"
  exit 1
fi
if ! grep -qx 'missing tool: signoff' <<< "$output"; then
  echo "tool check did not report the missing sign-off command"
  exit 1
fi
echo "tool check rejects an empty PATH: pass"

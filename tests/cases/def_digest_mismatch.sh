#!/usr/bin/env bash
# the digest check must fail a DEF that differs from its record run's, and one with no record run
set -u

cd "$(dirname "$0")/../.."
def=$1
work=$(mktemp -d)
python3 scripts/def_digest.py --configuration case --def "$def" --table "$work/digests.csv" --record case1 > /dev/null || exit 1
printf '\n' >> "$work/changed.def"
cat "$def" >> "$work/changed.def"
output=$(python3 scripts/def_digest.py --configuration case --def "$work/changed.def" --table "$work/digests.csv")
status=$?
missing=$(python3 scripts/def_digest.py --configuration other --def "$def" --table "$work/digests.csv")
missing_status=$?
same=$(python3 scripts/def_digest.py --configuration case --def "$def" --table "$work/digests.csv")
same_status=$?
rm -rf "$work"
echo "$output"
echo "$missing"

if [ "$status" -ne 1 ] || ! grep -q '^def digest: FAIL .* record run case1 of case' <<< "$output"; then
  echo "digest check passed a changed DEF"
  exit 1
fi
if [ "$missing_status" -ne 1 ] || ! grep -q '^def digest: FAIL no record run of other' <<< "$missing"; then
  echo "digest check passed a configuration with no record run"
  exit 1
fi
if [ "$same_status" -ne 0 ]; then
  echo "digest check failed the recorded DEF itself: $same"
  exit 1
fi
echo "digest check rejects a changed DEF and a missing record: pass"

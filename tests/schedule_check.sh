#!/bin/sh
set -u
cd "$(dirname "$0")/.."
status=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

python3 scripts/schedule.py generate "$scratch/table.svh" || status=1
if ! cmp -s "$scratch/table.svh" rtl/bbc_schedule_table.svh; then
  echo "FAIL rtl/bbc_schedule_table.svh differs from a fresh run of scripts/schedule.py"
  status=1
fi
python3 scripts/schedule.py check rtl/bbc_schedule_table.svh || status=1
python3 scripts/schedule.py check tests/cases/schedule/good.txt || status=1

count=0
for case in tests/cases/schedule/*; do
  name=$(basename "$case")
  rule=${name%.*}
  [ "$rule" = good ] && continue
  count=$((count + 1))
  output=$(python3 scripts/schedule.py check "$case")
  code=$?
  if [ $code -ne 1 ] || ! printf '%s\n' "$output" | grep -q "RULE $rule:"; then
    echo "FAIL $case: expected a failure of rule $rule, got (exit $code) $output"
    status=1
  else
    echo "ok   $case fails: $output"
  fi
done
if [ $count -eq 0 ]; then
  echo "FAIL no bad tables found"
  status=1
fi

[ $status -eq 0 ] && echo "SCHEDULE CHECK PASS" || echo "SCHEDULE CHECK FAIL"
exit $status

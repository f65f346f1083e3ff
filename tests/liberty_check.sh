#!/bin/sh
set -u
cd "$(dirname "$0")/.."
expected=${1:-tests/cases/liberty/expected.txt}
cases=tests/cases/liberty
status=0
count=0

while IFS=';' read -r old new options code text; do
  case "$old" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ -n "$options" ]; then
    output=$(python3 scripts/compare_liberty.py "$cases/$old" "$cases/$new" --allow-unpaired "${options#--allow-unpaired }" 2>&1)
  else
    output=$(python3 scripts/compare_liberty.py "$cases/$old" "$cases/$new" 2>&1)
  fi
  result=$?
  if [ "$result" -ne "$code" ]; then
    echo "FAIL $old -> $new: exit $result, expected $code"
    status=1
  elif ! printf '%s\n' "$output" | grep -qF -- "$text"; then
    echo "FAIL $old -> $new: output lacks '$text'"
    status=1
  else
    echo "ok   $old -> $new: exit $result, '$text'"
  fi
done < "$expected"

if [ "$count" -eq 0 ]; then
  echo "FAIL no cases in $expected"
  status=1
fi

[ $status -eq 0 ] && echo "LIBERTY CHECK PASS" || echo "LIBERTY CHECK FAIL"
exit $status

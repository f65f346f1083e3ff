#!/bin/bash
# Cases of scripts/class_residual.py from tests/cases/correlation/expected.txt:
# arguments, exit code and a line the output must contain.
set -u
cd "$(dirname "$0")/.."
failed=0
while IFS=';' read -r arguments status text; do
  case $arguments in ''|'#'*) continue ;; esac
  output=$(python3 scripts/class_residual.py $arguments 2>&1)
  got=$?
  if [ $got -ne "$status" ] || ! grep -qF -- "$text" <<< "$output"; then
    echo "FAIL $arguments: exit $got, expected $status with '$text'"
    failed=1
  else
    echo "pass $arguments (exit $got)"
  fi
done < tests/cases/correlation/expected.txt
[ $failed -eq 0 ] && echo "CORRELATION CHECK PASS" || { echo "CORRELATION CHECK FAIL"; exit 1; }

#!/bin/sh
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/views
status=0

# expect CODE TEXT ARGUMENTS: the check exits with CODE and prints TEXT
expect() {
  code=$1
  text=$2
  shift 2
  output=$(python3 scripts/check_views.py --views "$cases" --top toy "$@" 2>&1)
  result=$?
  if [ $result -ne "$code" ]; then
    echo "FAIL $*: exit $result, expected $code"
    printf '%s\n' "$output"
    status=1
  elif ! printf '%s\n' "$output" | grep -qF -- "$text"; then
    echo "FAIL $*: output lacks '$text'"
    printf '%s\n' "$output"
    status=1
  else
    echo "ok   $*: exit $result, '$text'"
  fi
}

# The slow model is complete. The fast one lacks the hold arc of din[1].
expect 0 "VIEWS PASS" --modes func --corners slow
expect 1 "func fast: din[1] (input) is timed in func but has no hold arc and no combinational arc" --modes func
expect 1 "6 arcs on 5 pins, 5 of 6 timed ports with an arc" --modes func --corners fast
expect 1 "shift: missing $cases/toy_shift.sdc" --modes func shift --corners slow

[ $status -eq 0 ] && echo "VIEW CHECK PASS" || echo "VIEW CHECK FAIL"
exit $status

#!/bin/sh
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/views
status=0

# Each bad case is the good one with the files of its own folder put in
# place of the good ones.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for folder in "$cases"/*/; do
  name=$(basename "$folder")
  [ "$name" = good ] && continue
  mkdir "$work/$name"
  cp "$cases"/good/* "$work/$name"/
  cp "$folder"* "$work/$name"/
done

# expect CASE FAILURES TEXT ARGUMENTS: the check reports FAILURES faults
# (0 for a pass) and prints TEXT
expect() {
  name=$1
  faults=$2
  text=$3
  shift 3
  folder=$work/$name
  [ "$name" = good ] && folder=$cases/good
  summary="VIEWS FAIL ($faults failed)"
  code=1
  if [ "$faults" -eq 0 ]; then
    summary="VIEWS PASS"
    code=0
  fi
  output=$(python3 scripts/check_views.py --views "$folder" --level toy_grade --top toy "$@" 2>&1)
  result=$?
  if [ $result -ne $code ]; then
    echo "FAIL $name $*: exit $result, expected $code"
    printf '%s\n' "$output"
    status=1
  elif [ "$(printf '%s\n' "$output" | tail -1)" != "$summary" ]; then
    echo "FAIL $name $*: does not end with '$summary'"
    printf '%s\n' "$output"
    status=1
  elif ! printf '%s\n' "$output" | grep -qF -- "$text"; then
    echo "FAIL $name $*: output lacks '$text'"
    printf '%s\n' "$output"
    status=1
  else
    echo "ok   $name $*: $summary, '$text'"
  fi
}

# PORTS AND ARCS
# The slow model is complete. The fast one lacks the hold arc of din[1].
expect good 0 "func slow: $cases/good/toy_grade_slow_func.lib: library toy_grade_slow_func" --modes func --corners slow
expect good 1 "func fast: din[1] (input) is timed in func but has no hold arc and no combinational arc" --modes func
expect good 1 "6 arcs on 5 pins, 5 of 6 timed ports with an arc" --modes func --corners fast
expect good 1 "shift: missing $cases/good/toy_grade_shift.sdc" --modes func shift --corners slow

# HEADERS AND NAMES
# Level, corner and mode in each header against the file name.
expect wrong_corner 1 "toy_grade_slow_func.lib: header names corner fast, the file name slow" --modes func --corners slow
expect wrong_level 1 "toy_grade_slow.spef: header names level toy, the file name toy_grade" --modes func --corners slow
expect wrong_mode 1 "toy_grade_func.sdc: header names mode shift, the file name func" --modes func --corners slow
expect no_level 1 "toy_grade.lef: header has no Level line" --modes func --corners slow
expect library_name 1 "toy_grade_slow_func.lib: library toy_slow_func, expected toy_grade_slow_func" --modes func --corners slow
expect good 2 "parasitics typical: missing $cases/good/toy_grade_typical.spef" --modes func --corners slow typical

[ $status -eq 0 ] && echo "VIEW CHECK PASS" || echo "VIEW CHECK FAIL"
exit $status

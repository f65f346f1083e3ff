#!/bin/bash
# Cases of scripts/trace_compare.py (compare) and scripts/trace_paths.tcl
# (session, with LAYOUT, SPEF and SDC of a routed level set). Run from the
# repository root. Every bad input must stop the script with its message.
set -u
cases=tests/cases/trace
compare="${PYTHON:-python3} scripts/trace_compare.py"
failed=0

expect() {
  local name=$1 status=$2 message=$3
  shift 3
  local output
  output=$("$@" 2>&1)
  local got=$?
  if [ $got -ne $status ] || ! grep -qF -- "$message" <<< "$output"; then
    echo "FAIL $name: exit $got, expected $status with '$message'"
    echo "$output" | tail -3
    failed=1
  else
    echo "pass $name"
  fi
}

case ${1:-compare} in
  compare)
    expect same-path 0 "+0.0100" $compare stages $cases/session_a.rpt $cases/session_b.rpt --endpoints $cases/endpoints.txt
    expect unparsed-line 1 "unparsed line: 1    6.0000" $compare stages $cases/session_a.rpt $cases/unparsed_line.rpt
    expect unknown-endpoint 1 "endpoint core.result[4]\$_DFF_P_ not in" \
      $compare stages $cases/session_a.rpt $cases/session_b.rpt --endpoints $cases/unknown_endpoint.txt
    expect missing-report 1 "no file $cases/absent.rpt" $compare stages $cases/session_a.rpt $cases/absent.rpt
    expect unparsed-list 1 "unparsed_list.tsv:2: unparsed line" $compare slacks $cases/unparsed_list.tsv
    ;;
  session)
    for name in LAYOUT SPEF SDC; do
      if [ -z "${!name:-}" ]; then
        echo "FAIL session: $name is not set"
        exit 1
      fi
    done
    report=$(mktemp)
    expect missing-endpoint 1 "endpoint g_group[9].u_group.pin2_a[0]\$_DFF_PP0_/D not found" \
      env CORNER=slow ENDPOINTS=$cases/missing_endpoint.txt REPORT=$report \
      openroad -no_splash -exit scripts/trace_paths.tcl
    expect missing-spef 1 "no file $cases/absent.spef" \
      env CORNER=slow SPEF=$cases/absent.spef ENDPOINTS=$cases/endpoints.txt REPORT=$report \
      openroad -no_splash -exit scripts/trace_paths.tcl
    rm -f $report
    ;;
  *)
    echo "usage: $0 compare|session"
    exit 2
    ;;
esac
exit $failed

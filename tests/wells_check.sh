#!/bin/bash
# The well check against its cases: two untied NWells 1 um apart must fail
# with an NW.b1 marker, one NWell must pass, a missing GDS must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
py=${KLAYOUT_PYTHON:-${PYTHON_EXE:-}}
[ -n "$py" ] || { echo "WELLS CHECK FAIL: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
out=${WELLS_BUILD:-build/wells_check}
rm -rf "$out"
"$py" tests/cases/wells/make_cases.py "$out" || { echo "WELLS CHECK FAIL: cases not written"; exit 1; }
status=0

"$py" scripts/drc_wells.py "$out/apart.gds" apart "$out/apart" --timeout 600 > "$out/apart.txt" 2>&1
code=$?
if [ $code -ne 1 ] || ! grep -q "NW.b1: 1$" "$out/apart.txt"; then
  echo "FAIL apart: exit $code, expected 1 with one NW.b1 marker"; cat "$out/apart.txt"; status=1
else
  echo "ok   apart: exit 1, one NW.b1 marker"
fi

"$py" scripts/drc_wells.py "$out/single.gds" single "$out/single" --timeout 600 > "$out/single.txt" 2>&1
code=$?
if [ $code -ne 0 ] || ! grep -q "^DRC WELLS PASS$" "$out/single.txt"; then
  echo "FAIL single: exit $code, expected 0"; cat "$out/single.txt"; status=1
else
  echo "ok   single: exit 0, no marker"
fi

"$py" scripts/drc_wells.py "$out/missing.gds" missing "$out/missing" > "$out/missing.txt" 2>&1
code=$?
if [ $code -ne 1 ] || ! grep -q "DRC WELLS FAIL: no GDS" "$out/missing.txt"; then
  echo "FAIL missing: exit $code, expected 1 for a missing GDS"; cat "$out/missing.txt"; status=1
else
  echo "ok   missing: exit 1, no GDS"
fi

[ $status -eq 0 ] && echo "WELLS CHECK PASS" || echo "WELLS CHECK FAIL"
exit $status

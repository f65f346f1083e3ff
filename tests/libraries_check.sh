#!/bin/bash
# The sign-off configurations read the release of flow/libraries.txt, and
# the check refuses one that reads the fast corner from another release.
set -uo pipefail
cd "$(dirname "$0")/.."

python3 scripts/check_libraries.py signoff/bbc.toml signoff/bbc8.toml signoff/bbc_160mhz.toml signoff/bbc_tall.toml || exit 1

output=$(python3 scripts/check_libraries.py tests/cases/libraries/platform_fast.toml)
status=$?
echo "$output" | grep "^FAIL"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL .*fast corner 'fast_1p32V_m40C' reads \$FLOW_HOME/platforms"; then
  echo "libraries_check: the check did not refuse tests/cases/libraries/platform_fast.toml"
  exit 1
fi
echo "LIBRARIES CHECK PASS"

#!/bin/sh
# The floorplan check on the tall level's placed design must pass, and on a
# copy of it whose turned macros lack the vias of their VSS straps it must
# fail on the macro supply.
set -u
def=${1:-build/tall/layout/place.def}
scratch=${2:-build/ci/floorplan_check}
[ -f "$def" ] || { echo "FLOORPLAN CHECK FAIL: no placed design at $def"; exit 1; }
mkdir -p "$scratch"

awk '/^    - VSS / { vss = 1 } /^    - VDD / { vss = 0 } vss && /sram_via/ { if (/;$/) print "      ;"; next } { print }' "$def" > "$scratch/no_vss_vias.def"
removed=$(( $(grep -c sram_via "$def") - $(grep -c sram_via "$scratch/no_vss_vias.def") ))
[ "$removed" -gt 0 ] || { echo "FLOORPLAN CHECK FAIL: $def has no VSS strap vias to remove"; exit 1; }

LEVEL=bbc_tall DEF="$def" openroad -no_splash -exit scripts/check_floorplan.tcl > "$scratch/good.log" 2>&1
good=$?
LEVEL=bbc_tall DEF="$scratch/no_vss_vias.def" openroad -no_splash -exit scripts/check_floorplan.tcl > "$scratch/bad.log" 2>&1
bad=$?

status=0
if [ $good -ne 0 ] || ! grep -q "^floorplan check: passed" "$scratch/good.log"; then
  echo "FLOORPLAN CHECK FAIL: the placed design does not pass (see $scratch/good.log)"
  status=1
fi
faults=$(grep -c "^FAIL .*: 0 VSS vias on its pins" "$scratch/bad.log")
if [ $bad -eq 0 ] || [ "$faults" -ne 6 ]; then
  echo "FLOORPLAN CHECK FAIL: without the $removed VSS strap vias the check gave exit $bad and $faults of 6 macro faults (see $scratch/bad.log)"
  status=1
fi
[ $status -eq 0 ] && echo "FLOORPLAN CHECK PASS: placed design passes; without its $removed VSS strap vias all 6 macros fail"
exit $status

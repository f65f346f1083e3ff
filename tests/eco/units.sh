#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/eco1}
src=$out/src
work=$(mkdir -p "$out/units" && cd "$out/units" && pwd)

[ -f "$src/tests/units/run.sh" ] || {
  echo "ECO UNITS FAIL: no copy at $src, run scripts/eco_copy.sh first"
  exit 1
}

# MODEL
# The copy's model must write every released case unchanged, and the hold case.
rm -rf "$work/cases"
(cd "$src/model" && python3 make_cases.py "$work/cases" > "$work/cases.log")
failed=0
for case in "$work"/cases/*; do
  name=$(basename "$case")
  if diff -r -q "$case" "$src/tests/cases/$name" > /dev/null; then
    echo "PASS the copy's model writes tests/cases/$name as the copy holds it"
  else
    echo "FAIL the copy's model and tests/cases/$name differ"
    failed=1
  fi
done

# A hold write moved into a tone burst lands where the servo moves, so the
# variant runs must refuse a mask that compares every bit.
if (cd "$src/model" && python3 -c '
import make_cases
write_case = make_cases.write_case
def moved(root, name, description, channels, cfg, stream, events=(), reads=(), notes=()):
    events = [(80,) + event[1:] if event[0] == 50 else event for event in events]
    return write_case(root, name, description, channels, cfg, stream, events, (), notes)
make_cases.write_case = moved
make_cases.word_mask = lambda result, events: [(1 << 4 * result.channels) - 1] * len(result.words)
make_cases.main()' "$work/unmasked" hold) > "$work/unmasked.log" 2>&1; then
  echo "FAIL the event check accepts a hold case without a mask"
  failed=1
elif grep -q "differs in compared bits" "$work/unmasked.log"; then
  echo "PASS the event check rejects a hold case without a mask"
else
  echo "FAIL the hold case without a mask stopped for another reason, see $work/unmasked.log"
  failed=1
fi

# UNIT BENCHES
# The copy's run script builds from the copy's root, the sideband unit at
# four and three channels a unit with the channel gates closed and open.
UNITS_BUILD=$work THREADS=${THREADS:-4} bash "$src/tests/units/run.sh" | tee "$work/units.log" || failed=1
for channels in 4 3; do
  for open in 0 1; do
    if ! grep -q "^UNIT PASS sideband CHANNELS=$channels GATE_OPEN=$open .* held=[1-9]" "$work/units.log"; then
      echo "FAIL sideband unit at $channels channels, gate open $open, did not pass with the hold exercised"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "ECO UNITS FAIL"
  exit 1
fi
echo "ECO UNITS PASS"

#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# MODEL SELF-CHECKS
python3 model/selfcheck.py
for fault in coefficient table sideband delay servo; do
    if python3 model/selfcheck.py "$fault" > "$work/fault.log"; then
        echo "FAIL self-checks pass with the $fault fault"
        exit 1
    fi
    echo "PASS self-checks catch the $fault fault"
done

# GENERATED FILES
python3 model/tables.py "$work/mixer_tables.hex"
cmp model/mixer_tables.hex "$work/mixer_tables.hex"
python3 model/tables.py --compare rtl/bbc_sine_table.svh

python3 model/make_cases.py "$work/cases"
for case in "$work"/cases/*; do
    name=$(basename "$case")
    diff -r "$case" "tests/cases/$name" > /dev/null || {
        echo "FAIL tests/cases/$name differs from the model"
        exit 1
    }
    echo "PASS tests/cases/$name"
done

# every case folder is the model's, but for the schedule checker's tables
# and the release 1.2 pin references of scripts/compare_pins.py
for case in tests/cases/*; do
    name=$(basename "$case")
    [ "$name" = schedule ] && continue
    [ "$name" = pins ] && continue
    [ -d "$work/cases/$name" ] || {
        echo "FAIL tests/cases/$name is not written by the model"
        exit 1
    }
done
echo "PASS no case folder outside the model's"

# the event check must reject a mask that compares every bit
if (cd model && python3 -c '
import make_cases
make_cases.word_mask = lambda result, events: [(1 << 4 * result.channels) - 1] * len(result.words)
make_cases.main()' "$work/unmasked" enable > "$work/unmasked.log" 2>&1); then
    echo "FAIL the event check accepts an enable case without a mask"
    exit 1
fi
echo "PASS the event check rejects an enable case without a mask"

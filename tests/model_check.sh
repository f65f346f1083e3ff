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

# every case folder is the model's, but for the schedule checker's tables,
# the release 1.2 pin references of scripts/compare_pins.py and the inputs
# of the project's own check scripts
not_cases="schedule pins area clocks correlation liberty libraries trace views wells"
for case in tests/cases/*; do
    name=$(basename "$case")
    case " $not_cases " in *" $name "*) continue ;; esac
    [ -d "$work/cases/$name" ] || {
        echo "FAIL tests/cases/$name is not written by the model"
        exit 1
    }
done
echo "PASS no case folder outside the model's"

# RING SCHEDULE
# The generator refuses a case whose seconds cannot hold their reads and event writes (it ran on every
# case written above); the committed folders are checked again as they stand.
cases=""
for case in tests/cases/*; do
    name=$(basename "$case")
    case " $not_cases " in *" $name "*) continue ;; esac
    cases="$cases $case"
done
# shellcheck disable=SC2086
python3 model/make_cases.py --schedule $cases > "$work/schedule.log"
sed 's/^/  /' "$work/schedule.log"
[ "$(grep -c ': ring schedule fits at ' "$work/schedule.log")" -eq "$(echo $cases | wc -w)" ] || {
    echo "FAIL the schedule check did not report every committed case"
    exit 1
}
echo "PASS the committed cases fit the ring schedule"

# release 1.4's six-channel enable list read channel 4's power (50 to 53) after tick 3: the check
# must refuse it, with its message
mkdir "$work/release_1.4"
cp -r tests/cases/enable "$work/release_1.4/enable"
sed 's/^4 5\([0-3]\) /3 5\1 /' tests/cases/enable/regs.hex > "$work/release_1.4/enable/regs.hex"
[ "$(grep -c '^3 5[0-3] ' "$work/release_1.4/enable/regs.hex")" -eq 4 ] || {
    echo "FAIL the release 1.4 read list was not written"
    exit 1
}
if python3 model/make_cases.py --schedule "$work/release_1.4/enable" > "$work/refuse.log" 2>&1; then
    echo "FAIL the schedule check accepts release 1.4's enable read list"
    exit 1
fi
grep -qx 'refused: enable: at 6.25 ns the second after tick 3 cannot hold its reads and event writes: a read ends 66 core cycles after the next tick' "$work/refuse.log" || {
    echo "FAIL the schedule check refused release 1.4's enable read list without its message:"
    cat "$work/refuse.log"
    exit 1
}
echo "PASS the schedule check refuses release 1.4's enable read list ($(cat "$work/refuse.log"))"

# a folder without meta.txt is refused, not checked
if python3 model/make_cases.py --schedule tests/cases/pins > "$work/pins.log" 2>&1; then
    echo "FAIL the schedule check accepts tests/cases/pins, which holds no case"
    exit 1
fi
grep -q 'no meta.txt, so this is not a case folder' "$work/pins.log" || {
    echo "FAIL the schedule check refused tests/cases/pins without its message:"
    cat "$work/pins.log"
    exit 1
}
echo "PASS the schedule check refuses a folder without meta.txt"

# the event check must reject a mask that compares every bit
if (cd model && python3 -c '
import make_cases
make_cases.word_mask = lambda result, events: [(1 << 4 * result.channels) - 1] * len(result.words)
make_cases.main()' "$work/unmasked" enable > "$work/unmasked.log" 2>&1); then
    echo "FAIL the event check accepts an enable case without a mask"
    exit 1
fi
echo "PASS the event check rejects an enable case without a mask"

# HOLD CHECK
# The generator refuses a case in which a held channel reads no threshold that a run without the hold
# would not show. Without the hold bits of its events the six-channel hold case holds channel 2 only
# while it is disabled.
if (cd model && python3 -c '
import make_cases
control = range(make_cases.bbc.CONTROL, make_cases.bbc.CONTROL + make_cases.CHANNELS)
write_case = make_cases.write_case
def unheld(root, name, description, channels, cfg, stream, events=(), *rest):
    events = [(line, address, data & ~8 if address in control else data, *offset)
              for line, address, data, *offset in events]
    return write_case(root, name, description, channels, cfg, stream, events, *rest)
make_cases.write_case = unheld
make_cases.main()' "$work/unheld" hold > "$work/unheld.log" 2>&1); then
    echo "FAIL the hold check accepts the hold case without the hold bits of its events"
    exit 1
fi
grep -qxF "refused, $work/unheld/hold left as it was: hold: channel 2 is held, but none of its threshold reads differs from a run without the hold" "$work/unheld.log" || {
    echo "FAIL the hold check refused the hold case without its hold events, but not with its message:"
    cat "$work/unheld.log"
    exit 1
}
echo "PASS the hold check refuses the hold case without the hold bits of its events ($(cat "$work/unheld.log"))"

# a model in which channel 7, in slot 3 of the east sideband unit, ignores its hold
if (cd model && python3 -c '
import make_cases
run = make_cases.bbc.run
control = make_cases.bbc.CONTROL + 7
def run_unheld(channels, cfg, stream, events=(), *variant):
    cfg = [(address, data & ~8 if address == control else data) for address, data in cfg]
    events = [(line, address, data & ~8 if address == control else data, *offset)
              for line, address, data, *offset in events]
    return run(channels, cfg, stream, events, *variant)
make_cases.bbc.run = run_unheld
make_cases.main()' "$work/unheld" hold_ch8 > "$work/unheld_ch8.log" 2>&1); then
    echo "FAIL the hold check accepts hold_ch8 with a model in which channel 7 ignores its hold"
    exit 1
fi
grep -qxF "refused, $work/unheld/hold_ch8 left as it was: hold_ch8: channel 7 is held, but none of its threshold reads differs from a run without the hold" "$work/unheld_ch8.log" || {
    echo "FAIL the hold check refused hold_ch8 with channel 7 unheld, but not with its message:"
    cat "$work/unheld_ch8.log"
    exit 1
}
echo "PASS the hold check refuses hold_ch8 with channel 7 unheld ($(cat "$work/unheld_ch8.log"))"

# a hold write moved into a tone burst lands where the servo moves, so the variant runs must refuse a
# hold case whose mask compares every bit
if (cd model && python3 -c '
import make_cases
write_case = make_cases.write_case
def moved(root, name, description, channels, cfg, stream, events=(), reads=(), notes=()):
    events = [(80,) + event[1:] if event[0] == 50 else event for event in events]
    return write_case(root, name, description, channels, cfg, stream, events, (), notes)
make_cases.write_case = moved
make_cases.word_mask = lambda result, events: [(1 << 4 * result.channels) - 1] * len(result.words)
make_cases.main()' "$work/unmasked" hold) > "$work/unmasked_hold.log" 2>&1; then
    echo "FAIL the event check accepts a hold case without a mask"
    exit 1
fi
grep -q "differs in compared bits" "$work/unmasked_hold.log" || {
    echo "FAIL the hold case without a mask stopped for another reason:"
    cat "$work/unmasked_hold.log"
    exit 1
}
echo "PASS the event check rejects a hold case without a mask"

# the bench reads at most 16 events of a case, so the generator must refuse a case with more
if (cd model && python3 -c '
import make_cases
write_case = make_cases.write_case
def doubled(root, name, description, channels, cfg, stream, events=(), *rest):
    events = list(events) + [(line + 1, *rest_of_event) for line, *rest_of_event in events]
    return write_case(root, name, description, channels, cfg, stream, events, *rest)
make_cases.write_case = doubled
make_cases.main()' "$work/doubled" hold_ch8 > "$work/doubled.log" 2>&1); then
    echo "FAIL the generator accepts hold_ch8 with its events doubled to 24"
    exit 1
fi
grep -qxF "refused, $work/doubled/hold_ch8 left as it was: hold_ch8: 24 events, and the bench reads only the first 16" "$work/doubled.log" || {
    echo "FAIL hold_ch8 with 24 events stopped without the event-count message:"
    cat "$work/doubled.log"
    exit 1
}
echo "PASS the generator refuses a case with more events than the bench reads"

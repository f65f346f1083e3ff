#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

layout=build/flow/layout
def=$layout/final.def
spef=$layout/final_slow.spef
out=${OWN:-build/own}/clock_check

while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "clock_check: unknown argument $1"; exit 2 ;;
  esac
done

for path in "$def" "$spef"; do
  if [ ! -f "$path" ]; then
    echo "clock_check: missing input $path"
    exit 1
  fi
done
missing=tests/cases/clocks/missing.spef
if [ -e "$missing" ]; then
  echo "clock_check: $missing must not exist"
  exit 1
fi
mkdir -p "$out"

# Each case must end in CLOCKS FAIL with a non-zero exit and its own message.
failed=0
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$out/$name.log
  env "$@" openroad -no_splash -exit scripts/report_clocks.tcl > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "clock_check: $name exited 0 (see $log)"
    failed=1
  elif ! grep -q "^CLOCKS FAIL$" "$log"; then
    echo "clock_check: $name ended without CLOCKS FAIL (see $log)"
    failed=1
  elif ! grep -qE "$message" "$log"; then
    echo "clock_check: $name failed without the expected message (see $log)"
    failed=1
  else
    echo "clock_check: $name failed as expected, $(grep -cE "$message" "$log") lines such as"
    grep -m 1 -E "$message" "$log"
  fi
}

expect_failure limit '^clocks: FAIL clk_core transition [0-9.]+ ns \((rise|fall)\) at .+ over the clock-path limit 0\.200 ns$' \
  CORNER=slow MODE=func LAYOUT="$def" SPEF="$spef" SDC=tests/cases/clocks/clock_path_limit.sdc
expect_failure spef "^clocks: FAIL SPEF '$missing' does not read" \
  CORNER=slow MODE=func LAYOUT="$def" SPEF="$missing" SDC=constraints/bbc_func.sdc
expect_failure no_nets '^clocks: FAIL clk_core net of .+ has no parasitics in the SPEF$' \
  CORNER=slow MODE=func LAYOUT="$def" SPEF=tests/cases/clocks/no_nets.spef SDC=constraints/bbc_func.sdc

if [ $failed -ne 0 ]; then
  echo "CLOCK CHECK FAIL"
  exit 1
fi
echo "CLOCK CHECK PASS"

#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

layout=build/flow/layout
netlist=$layout/final.v
def=$layout/final.def
gds=$layout/final.gds
routed=""
spef_slow=""
spef_fast=""
shift_sdc=${SHIFT_SDC:-constraints/bbc_shift.sdc}
lef=""
pins=""
views=build/flow/views
own=${OWN:-build/own}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --gds) gds=$2; shift 2 ;;
    --routed) routed=$2; shift 2 ;;
    --spef-slow) spef_slow=$2; shift 2 ;;
    --spef-fast) spef_fast=$2; shift 2 ;;
    --shift-sdc) shift_sdc=$2; shift 2 ;;
    --lef) lef=$2; shift 2 ;;
    --pins) pins=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    *) echo "own_checks: unknown argument $1"; exit 2 ;;
  esac
done

# The clock report needs a routed layout and its extraction at each corner.
# Without an explicit one it takes the final DEF if the flow has reached it.
if [ -z "$routed" ] && [ -f "$layout/final.def" ]; then
  routed=$layout/final.def
  spef_slow=$layout/final_slow.spef
  spef_fast=$layout/final_fast.spef
fi

failed=()
mkdir -p "$own"

run() {
  local name=$1
  shift
  echo "== $name"
  local started=$SECONDS
  if "$@"; then
    echo "== $name passed ($((SECONDS - started)) s)"
  else
    echo "== $name FAILED ($((SECONDS - started)) s)"
    failed+=("$name")
  fi
}

need() {
  for path in "$@"; do
    if [ ! -f "$path" ]; then
      echo "missing input $path"
      return 1
    fi
  done
}

scan_shift() {
  need "$netlist" && make -s -f tools/own_checks.mk scan-shift NETLIST="$netlist" OWN="$own"
}

xcheck_rtl() {
  make -s -f tools/own_checks.mk xcheck-rtl OWN="$own"
}

xcheck_netlist() {
  need "$netlist" && make -s -f tools/own_checks.mk xcheck-netlist NETLIST="$netlist" OWN="$own"
}

topmetal2() {
  need "$def" "$gds" &&
    python3 scripts/check_topmetal2.py --def "$def" --gds "$gds" \
      --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
}

# Each corner reads its own extraction, in both modes.
clocks() {
  local func_sdc=${FUNC_SDC:-constraints/bbc_func.sdc}
  need "$routed" "$spef_slow" "$spef_fast" "$func_sdc" "$shift_sdc" || return 1
  local corner mode spef sdc log status=0
  for corner in slow fast; do
    spef=$spef_slow
    [ $corner = fast ] && spef=$spef_fast
    for mode in func shift; do
      sdc=$func_sdc
      [ $mode = shift ] && sdc=$shift_sdc
      log=$own/clocks_${corner}_$mode.log
      CORNER=$corner MODE=$mode LAYOUT=$routed SPEF=$spef SDC=$sdc \
        taskset -c 0-3 openroad -no_splash -exit scripts/report_clocks.tcl > "$log" 2>&1
      grep -E "^(clocks:|CLOCKS)" "$log"
      grep -q "^CLOCKS PASS$" "$log" || status=1
    done
  done
  return $status
}

# Every constant input on a tie cell of its value beside it, and no
# buffer or inverter on a tie net.
ties() {
  need "$def" || return 1
  LEVEL=${LEVEL:-bbc} DEF=$def taskset -c 0-3 openroad -no_splash -exit scripts/check_ties.tcl > "$own/ties.log" 2>&1
  local status=$?
  grep -E "^(FAIL |ties:)" "$own/ties.log" | head -40
  [ $status -eq 0 ] && grep -q "^TIES PASS$" "$own/ties.log"
}

# Every port that a mode times has an arc in that mode's models, and every
# view's header names the level, corner and mode of its file name.
views() {
  if [ -z "${LEVEL:-}" ]; then
    echo "views: LEVEL is not set"
    return 1
  fi
  python3 scripts/check_views.py --views "$views" --level "${LEVEL}" --top "${TOP:-bbc}"
}

# Release 1.2's outline and pins stay.
pins() {
  need "$lef" "$pins" && python3 scripts/compare_pins.py "$lef" "$pins"
}

run scan_shift scan_shift
run xcheck_rtl xcheck_rtl
run xcheck_netlist xcheck_netlist
run topmetal2 topmetal2
run ties ties
run views views
if [ -n "$pins" ]; then
  run pins pins
fi
if [ -n "$routed" ]; then
  run clocks clocks
else
  echo "== clocks not run: no routed layout given and none at $layout/final.def"
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "OWN CHECKS FAIL: ${failed[*]}"
  exit 1
fi
echo "OWN CHECKS PASS"

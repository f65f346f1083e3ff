#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${UNITS_BUILD:-build/units}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# UNIT_SIM compiles and runs a bench in one call, its top named next
if [ -z "${UNIT_SIM:-}" ]; then
  echo "UNIT FAIL: UNIT_SIM is not set, run the unit benches through make unit-benches"
  exit 1
fi
mkdir -p "$build"
failed=0

run() {
  local name=$1
  shift
  local top=$1
  shift
  rm -f "$build/$name.log"
  if ! $UNIT_SIM "$top" -Irtl "$@" >"$build/$name.log" 2>&1 || ! grep -q "^UNIT PASS" "$build/$name.log"; then
    echo "UNIT FAIL $name: see $build/$name.log"
    failed=1
    return
  fi
  grep "^UNIT PASS" "$build/$name.log"
}

# MIXER
for channels in 4 3; do
  run "mixer$channels" bbc_mixer_tb -GCHANNELS=$channels \
    tests/units/bbc_mixer_tb.sv rtl/bbc_mixer.sv rtl/bbc_bank_gate.sv rtl/bbc_clock_gate.sv \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
done

# SIDEBAND
for channels in 4 3; do
  for open in 0 1; do
    run "sideband${channels}_gate$open" bbc_sideband_tb -GCHANNELS=$channels -GGATE_OPEN=$open \
      tests/units/bbc_sideband_tb.sv rtl/bbc_sideband.sv rtl/bbc_bank_gate.sv rtl/bbc_clock_gate.sv \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
    # A pass counts only with the servo hold exercised
    if [ -f "$build/sideband${channels}_gate$open.log" ] && \
       ! grep -q "^UNIT PASS sideband .* held=[1-9]" "$build/sideband${channels}_gate$open.log"; then
      echo "UNIT FAIL sideband${channels}_gate$open: the servo hold was never exercised"
      failed=1
    fi
  done
done

exit $failed

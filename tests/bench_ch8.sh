#!/bin/bash
# Builds the design with CHANNELS = 8 and runs the testbench's workload on the ch8 case (or the case given).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/ch8
mkdir -p "$build"

# design and bench sources as design.json lists them
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design["files"] + design["bench"]["files"]:
    print(path)
')
mapfile -t includes < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design["inc"] + design["bench"]["inc"]:
    print("-I" + path)
')

# kit models of the SRAM macro and the clock-gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=(-DFUNCTIONAL "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "${JOBS:-4}" -DBBC_CHANNELS=8 --top-module bbc_tb -Mdir "$build/obj" -o bench \
  "${includes[@]}" "${kit[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "bench_ch8: build failed"
  exit 1
}

"$build/obj/bench" +test=workload +case="${1:-ch8}" +period_ns=7.142 | tee "$build/run.log" || true
last=$(grep -v '^- ' "$build/run.log" | grep -v '^$' | tail -1)
if [ "$last" != "BENCH PASS" ]; then
  echo "bench_ch8: failed"
  exit 1
fi
echo "bench_ch8: passed"

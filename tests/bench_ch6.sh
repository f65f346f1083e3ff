#!/bin/bash
# Builds the design with CHANNELS = 6 and runs the testbench's workload on the ch6 case.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/ch6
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

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "${JOBS:-4}" -DBBC_CHANNELS=6 --top-module bbc_tb -Mdir "$build/obj" -o bench \
  "${includes[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "bench_ch6: build failed"
  exit 1
}

"$build/obj/bench" +test=workload +case=ch6 +period_ns=7.142 | tee "$build/run.log"
last=$(grep -v '^- ' "$build/run.log" | grep -v '^$' | tail -1)
if [ "$last" != "BENCH PASS" ]; then
  echo "bench_ch6: failed"
  exit 1
fi
echo "bench_ch6: passed"

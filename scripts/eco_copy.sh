#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/eco1}
patch_file=eco/hold.patch
src=$out/src

# FRESH COPY OF THE FROZEN SOURCES
rm -rf "$src"
mkdir -p "$src/tests"
cp -r rtl tb model design.json "$src/"
cp -r tests/cases tests/units "$src/tests/"

# PATCH
# The patch must apply whole and without offsets, so that the copy is the
# frozen RTL with the hold and nothing else.
if ! patch -d "$src" -p1 --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log" >&2
  echo "ECO COPY FAIL: $patch_file does not apply to the checkout" >&2
  exit 1
fi
if grep -q -E "offset|fuzz" "$out/patch.log"; then
  cat "$out/patch.log" >&2
  echo "ECO COPY FAIL: $patch_file applies only with offsets or fuzz" >&2
  exit 1
fi
if [ -n "$(find "$src" -name '*.rej' -o -name '*.orig')" ]; then
  echo "ECO COPY FAIL: rejected hunks in $src" >&2
  exit 1
fi

# CASES OF THE HOLD
cases=$(cd "$src/tests/cases" && pwd)
(cd "$src/model" && python3 make_cases.py "$cases" hold)

# DESIGN DESCRIPTION OF THE COPY
python3 - "$src" "$out/design.json" <<'EOF'
import json
import os
import sys

source, target = sys.argv[1], sys.argv[2]
root = os.getcwd()
prefix = os.path.relpath(os.path.abspath(source), root)
design = json.load(open("design.json"))


def moved(path):
    return os.path.join(prefix, path)


cases = moved("tests/cases")
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [cases]
bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"] + ["+test=hold"]]
for path in design["files"] + bench["files"] + [design["model"], cases]:
    if not os.path.exists(path):
        sys.exit(f"ECO COPY FAIL: {path} is missing from the copy")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF

state="commit $(git rev-parse --short HEAD)"
if ! git diff --quiet HEAD -- rtl tb model tests/cases tests/units design.json; then
  state="$state with local changes"
fi
echo "ECO COPY PASS: $src from $state and $patch_file, $out/design.json"

#!/usr/bin/env python3
"""Run the kit's KLayout well rules on a merged GDS, SRAM layouts included.

The sign-off command reads the SRAMs as black boxes. This check runs the
kit's DRC runner with only its well table (NW.*) on the whole merged GDS,
the SRAMs' own layout in, so that a chip DRC that reads them flat finds
the same. It fails on any marker, and it fails when it cannot tell: a
missing deck or report, a runner that did not reach the NW.b1 rule or its
end, an exit code that does not agree with the report, or a time-out.

Usage: drc_wells.py GDS TOPCELL OUTDIR [--timeout SECONDS]
Run it with the Python that has the klayout module ($PYTHON_EXE).
"""
import argparse
import glob
import os
import subprocess
import sys


def fail(message):
    print(f"DRC WELLS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        import klayout.rdb as rdb
    except ImportError:
        fail(f"{sys.executable} has no klayout module")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    runner = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(runner):
        fail(f"no DRC runner at {runner}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    outdir = os.path.abspath(args.outdir)
    os.makedirs(outdir, exist_ok=True)
    for old in glob.glob(os.path.join(outdir, "*.lyrdb")):
        os.remove(old)
    log_path = os.path.join(outdir, "drc_wells.log")
    command = [sys.executable, runner, f"--path={os.path.abspath(args.gds)}",
               f"--topcell={args.topcell}", "--table=nwell",
               "--run_mode=deep", f"--run_dir={outdir}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the runner did not end within {args.timeout} s ({log_path})")
    text = open(log_path, errors="replace").read()
    if "Executing rule NW.b1" not in text:
        fail(f"the runner did not reach rule NW.b1 ({log_path})")
    if "Total DRC Run time" not in text:
        fail(f"the runner did not end its run ({log_path})")

    reports = glob.glob(os.path.join(outdir, "*.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one report in {outdir}, found {len(reports)}")
    database = rdb.ReportDatabase("wells")
    database.load(reports[0])
    counts = {}
    for category in database.each_category():
        if category.num_items():
            counts[category.name()] = category.num_items()
    total = database.num_items()
    if sum(counts.values()) != total:
        fail(f"report {reports[0]}: categories hold {sum(counts.values())} of {total} items")

    # The runner exits 0 on a clean report and 1 when it wrote markers.
    if result.returncode not in (0, 1) or (result.returncode == 1) != (total > 0):
        fail(f"runner exit {result.returncode} with {total} markers ({log_path})")

    print(f"drc_wells: {args.topcell} in {args.gds}: well table, {total} markers")
    for name, count in sorted(counts.items()):
        print(f"  {name}: {count}")
    if total:
        fail(f"{total} markers in {reports[0]}")
    print("DRC WELLS PASS")


if __name__ == "__main__":
    main()

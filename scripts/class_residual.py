#!/usr/bin/env python3
"""Worst slack by endpoint class with the flow's extraction and with sign-off's, and their residual."""

import argparse
import re
import sys
from pathlib import Path

# Corner, check and mode of each table, in the order of the record.
TABLES = [
    ("slow", "setup", "func"),
    ("fast", "hold", "func"),
    ("slow", "hold", "func"),
    ("slow", "setup", "shift"),
    ("fast", "hold", "shift"),
    ("slow", "hold", "shift"),
]
EXTRACTIONS = ("flow", "signoff")
HEADER_KEYS = ("layout", "sdc", "corner", "spef", "liberty_release")


class ReportError(Exception):
    pass


def read_report(path):
    """Header fields, Liberty files and, per check, the worst slack and the classes."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    header = {"liberty": []}
    checks = {}
    check = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if check is None:
            if words[0] in HEADER_KEYS and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "liberty" and len(words) == 2:
                header["liberty"].append(words[1])
            elif words[0] == "begin" and len(words) == 2:
                check = words[1]
                if check in checks:
                    raise ReportError(f"{path}:{number}: {check} twice")
                checks[check] = {"worst": None, "endpoints": None, "classes": {}, "closed": False}
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            continue
        section = checks[check]
        match = re.fullmatch(r"(class|paths) \{([^}]+)\} (\d+) (-?\d+\.\d+|none) (\S+)", line)
        if words[0] == "worst" and len(words) == 3:
            section["worst"] = float(words[1])
            section["endpoints"] = int(words[2])
        elif match:
            kind, name, count, slack, endpoint = match.groups()
            if (slack == "none") != (count == "0"):
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            if name in section["classes"]:
                raise ReportError(f"{path}:{number}: class {name} twice")
            section["classes"][name] = (int(count), None if slack == "none" else float(slack), endpoint, kind)
        elif words == ["end", check]:
            if section["worst"] is None or not section["classes"]:
                raise ReportError(f"{path}:{number}: {check} section without a worst slack or classes")
            if sum(count for count, _, _, kind in section["classes"].values() if kind == "class") != section["endpoints"]:
                raise ReportError(f"{path}:{number}: {check} classes do not add up to {section['endpoints']} endpoints")
            section["closed"] = True
            check = None
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing or not header["liberty"]:
        raise ReportError(f"{path}: header without {' '.join(missing) or 'liberty'}")
    if check is not None:
        raise ReportError(f"{path}: {check} section not ended")
    return header, checks


def compare(directory, level):
    """Per table: rows of class, endpoints, flow slack, sign-off slack and residual."""
    reports = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for extraction in EXTRACTIONS:
                path = directory / f"{mode}_{corner}_{extraction}.rpt"
                header, checks = read_report(path)
                if header["corner"] != corner:
                    raise ReportError(f"{path}: corner {header['corner']}, expected {corner}")
                if not header["sdc"].endswith(f"_{mode}.sdc"):
                    raise ReportError(f"{path}: constraints {header['sdc']} are not of mode {mode}")
                print(f"read {path}: {header['layout']}, {header['sdc']}, {header['spef']}, "
                      f"Liberty {header['liberty_release']}, checks {' '.join(checks)}")
                reports[mode, corner, extraction] = (header, checks)

    # Both extractions of a table must come from the same layout, constraints
    # and libraries, or the residual is not of the extraction alone.
    results = {}
    for corner, check, mode in TABLES:
        flow_header, flow_checks = reports[mode, corner, "flow"]
        signoff_header, signoff_checks = reports[mode, corner, "signoff"]
        for key in ("layout", "sdc", "liberty_release"):
            if flow_header[key] != signoff_header[key]:
                raise ReportError(f"{level} {mode} {corner}: {key} differs: {flow_header[key]}, {signoff_header[key]}")
        if flow_header["liberty"] != signoff_header["liberty"]:
            raise ReportError(f"{level} {mode} {corner}: Liberty files differ")
        if flow_header["spef"] == signoff_header["spef"]:
            raise ReportError(f"{level} {mode} {corner}: both reports read {flow_header['spef']}")
        for extraction, checks in (("flow", flow_checks), ("signoff", signoff_checks)):
            if check not in checks:
                raise ReportError(f"{level} {mode} {corner} {extraction}: no {check} section")
        flow = flow_checks[check]
        signoff = signoff_checks[check]
        if flow["endpoints"] != signoff["endpoints"]:
            raise ReportError(f"{level} {mode} {corner} {check}: {flow['endpoints']} endpoints with the flow's "
                              f"extraction, {signoff['endpoints']} with sign-off's")
        if set(flow["classes"]) != set(signoff["classes"]):
            only = set(flow["classes"]) ^ set(signoff["classes"])
            raise ReportError(f"{level} {mode} {corner} {check}: classes in one report only: {sorted(only)}")
        rows = []
        for name in sorted(flow["classes"], key=lambda name: (flow["classes"][name][3], name)):
            flow_count, flow_slack, _, _ = flow["classes"][name]
            signoff_count, signoff_slack, endpoint, _ = signoff["classes"][name]
            if flow_count != signoff_count:
                raise ReportError(f"{level} {mode} {corner} {check} {name}: {flow_count} endpoints with the flow's "
                                  f"extraction, {signoff_count} with sign-off's")
            if not flow_count:
                continue
            rows.append((name, flow_count, flow_slack, signoff_slack, flow_slack - signoff_slack, endpoint))
        results[corner, check, mode] = {"rows": rows, "flow": flow["worst"], "signoff": signoff["worst"],
                                        "spef": (flow_header["spef"], signoff_header["spef"])}
    return results


def library_move(new_directory, old_directory, level):
    """Per table: the worst slack of each class with sign-off's extraction in another library release."""
    print(f"\n{level}: sign-off extraction, Liberty of {new_directory} against {old_directory} "
          "(ns; move = new - old, negative = less slack)")
    for corner, check, mode in TABLES:
        sections = []
        for directory in (new_directory, old_directory):
            path = directory / f"{mode}_{corner}_signoff.rpt"
            header, checks = read_report(path)
            if check not in checks:
                raise ReportError(f"{path}: no {check} section")
            sections.append((header, checks[check]))
        (new_header, new), (old_header, old) = sections
        for key in ("layout", "sdc", "spef"):
            if new_header[key] != old_header[key]:
                raise ReportError(f"{level} {mode} {corner}: {key} differs: {new_header[key]}, {old_header[key]}")
        if new_header["liberty"] == old_header["liberty"]:
            raise ReportError(f"{level} {mode} {corner}: both read the same Liberty files")
        if set(new["classes"]) != set(old["classes"]):
            only = set(new["classes"]) ^ set(old["classes"])
            raise ReportError(f"{level} {mode} {corner} {check}: classes in one report only: {sorted(only)}")
        print(f"\n{level}: {check} at {corner}, {mode}")
        print(f"  new Liberty {' '.join(new_header['liberty'])}")
        print(f"  old Liberty {' '.join(old_header['liberty'])}")
        print(f"  {'class':<34} {'endpoints':>9} {'new':>8} {'old':>8} {'move':>8}")
        for name in sorted(new["classes"], key=lambda name: (new["classes"][name][3], name)):
            count, new_slack, _, _ = new["classes"][name]
            old_count, old_slack, _, _ = old["classes"][name]
            if count != old_count:
                raise ReportError(f"{level} {mode} {corner} {check} {name}: {count} endpoints, {old_count} before")
            if count:
                print(f"  {name:<34} {count:>9} {new_slack:8.3f} {old_slack:8.3f} {new_slack - old_slack:+8.3f}")
        print(f"  {'worst of all':<34} {'':>9} {new['worst']:8.3f} {old['worst']:8.3f} {new['worst'] - old['worst']:+8.3f}")


def print_tables(level, results):
    for corner, check, mode in TABLES:
        table = results[corner, check, mode]
        print(f"\n{level}: {check} at {corner}, {mode} (ns; residual = flow - sign-off extraction, "
              "positive = flow optimistic)")
        print(f"  flow extraction {table['spef'][0]}")
        print(f"  sign-off extraction {table['spef'][1]}")
        print(f"  {'class':<34} {'endpoints':>9} {'flow':>8} {'sign-off':>8} {'residual':>8}  worst endpoint (sign-off)")
        for name, count, flow, signoff, residual, endpoint in table["rows"]:
            print(f"  {name:<34} {count:>9} {flow:8.3f} {signoff:8.3f} {residual:+8.3f}  {endpoint}")
        print(f"  {'worst of all':<34} {'':>9} {table['flow']:8.3f} {table['signoff']:8.3f} "
              f"{table['flow'] - table['signoff']:+8.3f}")


def largest_optimistic(results_by_level):
    print("\nlargest optimistic residual of any class (ns)")
    print(f"  {'corner':<6} {'check':<6} {'mode':<6} {'residual':>8}  level and class")
    for corner, check, mode in TABLES:
        best = None
        for level, results in results_by_level.items():
            for name, _, _, _, residual, _ in results[corner, check, mode]["rows"]:
                if best is None or residual > best[0]:
                    best = (residual, level, name)
        print(f"  {corner:<6} {check:<6} {mode:<6} {best[0]:+8.3f}  {best[1]} {best[2]}")
        if len(results_by_level) == 1:
            continue
        for level, results in results_by_level.items():
            rows = results[corner, check, mode]["rows"]
            residual, name = max((row[4], row[0]) for row in rows)
            print(f"  {'':<6} {'':<6} {'':<6} {residual:+8.3f}  {level} {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directories", nargs="+", type=Path,
                        help="folders of scripts/class_residual.sh, one a level")
    parser.add_argument("--level", action="append", default=[],
                        help="level name of each folder, in order (default: the folder's name)")
    parser.add_argument("--library", type=Path, metavar="OLD",
                        help="compare the sign-off extraction's reports of one folder with OLD's, "
                             "timed with another Liberty release")
    args = parser.parse_args()
    if args.library:
        if len(args.directories) != 1:
            print("class_residual: --library takes one folder", file=sys.stderr)
            return 1
        try:
            library_move(args.directories[0], args.library, (args.level or [args.directories[0].name])[0])
        except ReportError as error:
            print(f"class_residual: {error}", file=sys.stderr)
            return 1
        return 0
    if args.level and len(args.level) != len(args.directories):
        print("class_residual: give one --level for each folder", file=sys.stderr)
        return 1
    levels = args.level or [directory.name for directory in args.directories]

    results_by_level = {}
    try:
        for level, directory in zip(levels, args.directories):
            results_by_level[level] = compare(directory, level)
    except ReportError as error:
        print(f"class_residual: {error}", file=sys.stderr)
        return 1
    for level, results in results_by_level.items():
        print_tables(level, results)
    largest_optimistic(results_by_level)
    return 0


if __name__ == "__main__":
    sys.exit(main())

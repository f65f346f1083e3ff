#!/usr/bin/env python3
"""Check that sign-off configurations read the Liberty release of flow/libraries.txt."""
import argparse
import sys
import tomllib

ROLES = {"slow": "slow", "typical": "typical", "fast": "fast"}


def read_setting(path):
    setting = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("release", "root", "slow", "typical", "fast"):
                sys.exit(f"check_libraries: {path}:{number}: unknown line '{line.strip()}'")
            setting[words[0]] = words[1:]
    missing = [key for key in ("release", "root", "slow", "typical", "fast") if key not in setting]
    if missing:
        sys.exit(f"check_libraries: {path} has no {', '.join(missing)} line")
    root = setting["root"][0]
    files = {}
    for role in ROLES:
        if len(setting[role]) != 2:
            sys.exit(f"check_libraries: {path}: {role} needs a standard-cell and an SRAM file")
        files[role] = [f"{root}/{name}" for name in setting[role]]
    return setting["release"][0], files


def check(config_path, files):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    failures = []
    corners = {corner.get("role"): corner for corner in config.get("corner", [])}
    for role, (cells, sram) in files.items():
        corner = corners.get(role)
        if corner is None:
            failures.append(f"no {role} corner")
            continue
        if corner.get("lib") != cells:
            failures.append(f"{role} corner '{corner.get('name')}' reads {corner.get('lib')}, not {cells}")
        if not cells.endswith(f"_{corner.get('name')}.lib"):
            failures.append(f"{role} corner '{corner.get('name')}' does not match its file {cells}")
    extra = set(corners) - set(ROLES)
    if extra:
        failures.append(f"corners of other roles: {sorted(extra)}")
    macros = config.get("macro", [])
    if not macros:
        failures.append("no macro")
    for macro in macros:
        libs = macro.get("lib")
        if not isinstance(libs, dict):
            failures.append(f"macro {macro.get('name')} names no Liberty by corner")
            continue
        for role, (cells, sram) in files.items():
            if libs.get(role) != sram:
                failures.append(f"macro {macro.get('name')} reads {libs.get(role)} at {role}, not {sram}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setting", default="flow/libraries.txt")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()
    release, files = read_setting(args.setting)
    print(f"libraries: release {release} from {args.setting}")
    failed = False
    for path in args.configs:
        failures = check(path, files)
        for failure in failures:
            print(f"FAIL {path}: {failure}")
        print(f"libraries: {path} {'FAIL' if failures else 'pass'} ({len(files)} corners, standard cells and SRAM)")
        failed |= bool(failures)
    print("LIBRARIES FAIL" if failed else "LIBRARIES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

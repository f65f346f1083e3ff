#!/usr/bin/env python3
import argparse
import math
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SKIPPED_LIBRARY = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
SKIPPED_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"}
SKIPPED_PIN = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


class Unreadable(Exception):
    pass


# LEF READER
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.words.append((word, number))
        self.position = 0

    def next(self, inside):
        if self.position >= len(self.words):
            raise Unreadable(f"{self.path} ends inside {inside}, the file is cut short")
        word, self.line = self.words[self.position]
        self.position += 1
        return word

    def statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.position >= len(self.words)

    def fail(self, message):
        raise Unreadable(f"{self.path} line {self.line}: {message}")


def database_units(tokens, value, dbu):
    try:
        scaled = Decimal(value) * dbu
    except InvalidOperation:
        tokens.fail(f"'{value}' is not a number")
    if scaled != scaled.to_integral_value():
        tokens.fail(f"{value} is off the grid of {dbu} database units per micron")
    return int(scaled)


def read_port(tokens, pin, dbu):
    shapes = []
    layer = None
    while True:
        word = tokens.next(f"a port of pin {pin}")
        if word == "END":
            return shapes
        words = tokens.statement(f"a port of pin {pin}")
        if word == "CLASS":
            continue
        if word == "LAYER":
            if len(words) != 1:
                tokens.fail(f"LAYER {' '.join(words)} in pin {pin} is not read by this check")
            layer = words[0]
            continue
        if word not in ("RECT", "POLYGON"):
            tokens.fail(f"{word} in a port of pin {pin} is not read by this check")
        if layer is None:
            tokens.fail(f"{word} of pin {pin} before any LAYER")
        points = [database_units(tokens, value, dbu) for value in words]
        if word == "RECT":
            if len(points) != 4:
                tokens.fail(f"RECT of pin {pin} needs four numbers")
            x1, y1, x2, y2 = points
            points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        elif len(points) < 6 or len(points) % 2:
            tokens.fail(f"POLYGON of pin {pin} needs three or more points")
        shapes.append((layer, word.lower(), tuple(points)))


def read_pin(tokens, dbu):
    name = tokens.next("a PIN statement")
    direction = "-"
    use = "-"
    shapes = []
    ports = 0
    while True:
        word = tokens.next(f"pin {name}")
        if word == "END":
            end = tokens.next(f"pin {name}")
            if end != name:
                tokens.fail(f"END {end} closes pin {name}")
            break
        if word == "PORT":
            ports += 1
            shapes += [(ports,) + shape for shape in read_port(tokens, name, dbu)]
            continue
        words = tokens.statement(f"pin {name}")
        if word == "DIRECTION" and words:
            direction = "_".join(words)
        elif word == "USE" and len(words) == 1:
            use = words[0]
        elif word in SKIPPED_PIN or word.startswith("ANTENNA"):
            pass
        else:
            tokens.fail(f"{word} in pin {name} is not read by this check")
    if not shapes:
        tokens.fail(f"pin {name} has no port shape")
    return name, direction, use, shapes


def skip_obstructions(tokens):
    while True:
        word = tokens.next("OBS")
        if word == "END":
            return
        tokens.statement("OBS")


def read_macro(tokens, dbu):
    macro = {"name": tokens.next("a MACRO statement"), "origin": (0, 0), "size": None, "pins": {}}
    while True:
        word = tokens.next(f"macro {macro['name']}")
        if word == "END":
            end = tokens.next(f"macro {macro['name']}")
            if end != macro["name"]:
                tokens.fail(f"END {end} closes macro {macro['name']}")
            break
        if word == "PIN":
            name, direction, use, shapes = read_pin(tokens, dbu)
            if name in macro["pins"]:
                tokens.fail(f"pin {name} is given twice")
            macro["pins"][name] = (direction, use, shapes)
            continue
        if word == "OBS":
            skip_obstructions(tokens)
            continue
        words = tokens.statement(f"macro {macro['name']}")
        if word == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (database_units(tokens, words[0], dbu), database_units(tokens, words[2], dbu))
        elif word == "ORIGIN" and len(words) == 2:
            macro["origin"] = tuple(database_units(tokens, value, dbu) for value in words)
        elif word in SKIPPED_MACRO:
            pass
        else:
            tokens.fail(f"{word} in macro {macro['name']} is not read by this check")
    if macro["size"] is None:
        tokens.fail(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        tokens.fail(f"macro {macro['name']} has no pins")
    return macro


def read_lef(path, wanted):
    tokens = Tokens(path)
    if tokens.done():
        raise Unreadable(f"{path} is empty")
    dbu = None
    macros = {}
    while True:
        if tokens.done():
            raise Unreadable(f"{path} has no END LIBRARY, the file is cut short")
        word = tokens.next("the library")
        if word == "END":
            end = tokens.next("the library")
            if end != "LIBRARY":
                tokens.fail(f"END {end} outside a macro")
            break
        if word == "UNITS":
            while True:
                word = tokens.next("UNITS")
                if word == "END":
                    tokens.next("UNITS")
                    break
                words = tokens.statement("UNITS")
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    if not words[1].isdigit() or int(words[1]) == 0:
                        tokens.fail(f"DATABASE MICRONS {words[1]} is not a whole number")
                    dbu = Decimal(words[1])
        elif word == "MACRO":
            if dbu is None:
                tokens.fail("MACRO before UNITS DATABASE MICRONS")
            macro = read_macro(tokens, dbu)
            macros[macro["name"]] = macro
        elif word in SKIPPED_LIBRARY:
            tokens.statement("the library")
        else:
            tokens.fail(f"{word} is not read by this check")

    if wanted:
        if wanted not in macros:
            raise Unreadable(f"{path} has no macro {wanted}")
        macro = macros[wanted]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise Unreadable(f"{path} has {len(macros)} macros, name one with --macro")
    macro["units"] = int(dbu)
    return macro


# REFERENCE FILE
def write_reference(macro, path, release, source):
    lines = [f"# Written by scripts/compare_pins.py from the release {release} abstract of {macro['name']} ({source}).",
             f"units {macro['units']}",
             f"macro {macro['name']}",
             "size {} {}".format(*macro["size"]),
             "origin {} {}".format(*macro["origin"])]
    for name in sorted(macro["pins"]):
        direction, use, shapes = macro["pins"][name]
        for port, layer, kind, points in sorted(shapes):
            lines.append(f"pin {name} {direction} {use} {port} {layer} {kind} {' '.join(map(str, points))}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_reference(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    macro = {"pins": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("units", "macro") and len(words) == 2:
                macro[words[0]] = int(words[1]) if words[0] == "units" else words[1]
            elif words[0] in ("size", "origin") and len(words) == 3:
                macro[words[0]] = (int(words[1]), int(words[2]))
            elif words[0] == "pin" and len(words) >= 11 and words[6] in ("rect", "polygon"):
                if (words[6] == "rect") != (len(words) == 11) or len(words) % 2 == 0:
                    raise ValueError("wrong number of coordinates")
                name, direction, use = words[1:4]
                entry = macro["pins"].setdefault(name, (direction, use, []))
                if entry[:2] != (direction, use):
                    raise ValueError("direction or use differs from an earlier line")
                entry[2].append((int(words[4]), words[5], words[6], tuple(int(value) for value in words[7:])))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path} line {number}: {error}: {line.strip()}")
    missing = [key for key in ("units", "macro", "size", "origin") if key not in macro]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)} line")
    if not macro["pins"]:
        raise Unreadable(f"{path} has no pins")
    return macro


# COMPARISON
def scaled(macro, factor):
    def times(values):
        return tuple(value * factor for value in values)
    pins = {name: (direction, use, [(port, layer, kind, times(points)) for port, layer, kind, points in shapes])
            for name, (direction, use, shapes) in macro["pins"].items()}
    return dict(macro, size=times(macro["size"]), origin=times(macro["origin"]), pins=pins)


def compare(reference, macro):
    differences = []
    if reference["macro"] != macro["name"]:
        differences.append(f"macro is {macro['name']}, reference {reference['macro']}")
    if reference["units"] != macro["units"]:
        differences.append(f"database units are {macro['units']} per micron, reference {reference['units']}")
    units = math.lcm(reference["units"], macro["units"])
    reference = scaled(reference, units // reference["units"])
    macro = scaled(macro, units // macro["units"])

    for key in ("size", "origin"):
        if reference[key] != macro[key]:
            differences.append(f"{key} is {macro[key][0]} {macro[key][1]}, "
                               f"reference {reference[key][0]} {reference[key][1]}")

    for name in sorted(set(reference["pins"]) | set(macro["pins"])):
        if name not in macro["pins"]:
            differences.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} is not in the reference")
            continue
        old_direction, old_use, old_shapes = reference["pins"][name]
        new_direction, new_use, new_shapes = macro["pins"][name]
        if old_direction != new_direction:
            differences.append(f"pin {name} direction is {new_direction}, reference {old_direction}")
        if old_use != new_use:
            differences.append(f"pin {name} use is {new_use}, reference {old_use}")
        old_shapes = Counter(old_shapes)
        new_shapes = Counter(new_shapes)
        for label, shapes in (("reference only", old_shapes - new_shapes), ("LEF only", new_shapes - old_shapes)):
            for port, layer, kind, points in sorted(shapes.elements()):
                differences.append(f"pin {name} port {port} {layer} {kind} {' '.join(map(str, points))} in {label}")
    return differences, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("reference")
    parser.add_argument("--macro")
    parser.add_argument("--write", action="store_true", help="write the reference from the LEF")
    parser.add_argument("--release", help="release of the LEF, for the reference's first line")
    options = parser.parse_args()
    if options.write and not options.release:
        parser.error("--write needs --release")

    try:
        macro = read_lef(options.lef, options.macro)
        shapes = sum(len(shapes) for _, _, shapes in macro["pins"].values())
        print(f"pins: {options.lef}: macro {macro['name']}, size {macro['size'][0]} x {macro['size'][1]}, "
              f"{len(macro['pins'])} pins, {shapes} shapes ({macro['units']} units per micron)")
        if options.write:
            write_reference(macro, options.reference, options.release, options.lef)
            print(f"pins: reference written to {options.reference}")
            return 0
        reference = read_reference(options.reference)
    except Unreadable as error:
        print(f"pins: {error}")
        print("PINS FAIL (cannot run)")
        return 2

    differences, units = compare(reference, macro)
    for difference in differences:
        print(f"pins: {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"PINS FAIL ({count} against {options.reference}, {units} units per micron)")
        return 1
    print(f"PINS PASS (equal to {options.reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

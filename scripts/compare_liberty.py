#!/usr/bin/env python3

import argparse
import json
import math
import sys
from collections import defaultdict


class LibertyError(Exception):
    pass


# TOKENIZER

PUNCTUATION = "{}();:,"


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char in " \t\r\f":
            position += 1
        elif char == "\\" and text.startswith("\n", position + 1):
            line += 1
            position += 2
        elif char == "\\" and text.startswith("\r\n", position + 1):
            line += 1
            position += 3
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise LibertyError(f"{path}:{line}: unterminated comment")
            line += text.count("\n", position, end)
            position = end + 2
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif char == '"':
            end = position + 1
            pieces = []
            while True:
                if end >= length:
                    raise LibertyError(f"{path}:{line}: unterminated string")
                if text[end] == "\\" and text[end + 1:end + 2] == "\n":
                    end += 2
                    line += 1
                    continue
                if text[end] == "\\" and text[end + 1:end + 3] == "\r\n":
                    end += 3
                    line += 1
                    continue
                if text[end] == '"':
                    break
                if text[end] == "\n":
                    line += 1
                pieces.append(text[end])
                end += 1
            tokens.append(("string", "".join(pieces), line))
            position = end + 1
        elif char in PUNCTUATION:
            tokens.append((char, char, line))
            position += 1
        else:
            # A word may hold a bus range such as A_ADDR[5:0].
            end = position
            depth = 0
            while end < length:
                current = text[end]
                if current == "[":
                    depth += 1
                elif current == "]":
                    depth -= 1
                elif current in " \t\r\n\f\"" or (current in PUNCTUATION and not (current == ":" and depth > 0)):
                    break
                end += 1
            tokens.append(("word", text[position:end], line))
            position = end
    tokens.append(("end", "", line))
    return tokens


# PARSER

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = defaultdict(list)
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(text, path):
    tokens = tokenize(text, path)
    index = 0

    def expect(kind):
        nonlocal index
        token = tokens[index]
        if token[0] != kind:
            raise LibertyError(f"{path}:{token[2]}: expected '{kind}', found '{token[1] or token[0]}'")
        index += 1
        return token

    def parse_body(group):
        nonlocal index
        while True:
            token = tokens[index]
            if token[0] == "}":
                index += 1
                return
            if token[0] == "end":
                raise LibertyError(f"{path}:{token[2]}: group '{group.kind}' from line {group.line} is not closed")
            if token[0] != "word":
                raise LibertyError(f"{path}:{token[2]}: cannot parse '{token[1]}' inside group '{group.kind}'")
            statement_name = token[1]
            index += 1
            following = tokens[index]
            if following[0] == ":":
                index += 1
                value = tokens[index]
                if value[0] not in ("word", "string"):
                    raise LibertyError(f"{path}:{value[2]}: attribute '{statement_name}' has no value")
                index += 1
                # Some libraries join a value from several words, such as 1.0 * x.
                words = [value[1]]
                while tokens[index][0] in ("word", "string") and tokens[index][2] == value[2]:
                    words.append(tokens[index][1])
                    index += 1
                if tokens[index][0] == ";":
                    index += 1
                elif tokens[index][2] == value[2] and tokens[index][0] != "}":
                    raise LibertyError(f"{path}:{tokens[index][2]}: cannot parse '{tokens[index][1]}' after attribute '{statement_name}'")
                group.attrs[statement_name] = " ".join(words)
            elif following[0] == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    argument = tokens[index]
                    if argument[0] in ("word", "string"):
                        args.append(argument[1])
                    elif argument[0] != ",":
                        raise LibertyError(f"{path}:{argument[2]}: cannot parse '{argument[1]}' in the arguments of '{statement_name}'")
                    index += 1
                index += 1
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(statement_name, args, token[2])
                    group.children.append(child)
                    parse_body(child)
                else:
                    if tokens[index][0] == ";":
                        index += 1
                    group.complex[statement_name].append(args)
            else:
                raise LibertyError(f"{path}:{following[2]}: cannot parse '{statement_name} {following[1]}'")

    top = Group("file", [], 0)
    while tokens[index][0] != "end":
        token = expect("word")
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1])
            index += 1
        index += 1
        expect("{")
        group = Group(token[1], args, token[2])
        top.children.append(group)
        parse_body(group)
    libraries = top.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# BOOLEAN EXPRESSIONS

def parse_expression(text):
    """Return (variables, evaluator) for a Liberty function or when string."""
    symbols = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char in "!'*&|+^()":
            symbols.append(char)
            position += 1
            continue
        end = position
        while end < len(text) and (text[end].isalnum() or text[end] in "_[]."):
            end += 1
        if end == position:
            raise LibertyError(f"cannot parse expression '{text}'")
        symbols.append(text[position:end])
        position = end
    symbols.append(None)
    cursor = 0
    variables = set()

    def peek():
        return symbols[cursor]

    def take():
        nonlocal cursor
        symbol = symbols[cursor]
        cursor += 1
        return symbol

    def primary():
        symbol = take()
        if symbol == "!":
            inner = primary()
            node = ("not", inner)
        elif symbol == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif symbol in ("0", "1"):
            node = ("const", symbol == "1")
        elif symbol is not None and symbol not in "*&|+^)'":
            variables.add(symbol)
            node = ("var", symbol)
        else:
            raise LibertyError(f"cannot parse expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            symbol = peek()
            if symbol in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif symbol is not None and symbol not in "|+)^":
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"cannot parse expression '{text}'")

    def evaluate(node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    return sorted(variables), lambda values: evaluate(tree, values)


def canonical_expression(text):
    if text is None or text.strip() == "":
        return ""
    variables, evaluator = parse_expression(text)
    bits = []
    for row in range(1 << len(variables)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(variables)}
        bits.append("1" if evaluator(values) else "0")
    return ",".join(variables) + ":" + "".join(bits)


# LIBRARY MODEL

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
CAPACITANCE_ATTRS = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGE_ATTRS = ("rise_capacitance_range", "fall_capacitance_range")
LIMIT_ATTRS = ("max_capacitance", "max_transition")


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{where}: cannot read number '{text}'")


def number_list(args, where):
    values = []
    for argument in args:
        for piece in argument.split(","):
            piece = piece.strip()
            if piece:
                values.append(to_float(piece, where))
    return values


def constraint_class(timing_type):
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if timing_type.startswith("recovery") or timing_type.startswith("removal"):
        return "recovery_removal"
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "pulse_width"
    return "other_constraint"


class Library:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        root = parse(text, path)
        self.name = root.name()
        self.header = {key: root.attrs.get(key, "") for key in ("date", "revision", "comment")}
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in root.groups(kind):
                self.templates[template.name()] = template
        self.cells = {}
        self.counts = defaultdict(int)
        for cell_group in root.groups("cell"):
            self.cells[cell_group.name()] = self.read_cell(cell_group)

    def read_table(self, group, where):
        template_name = group.name()
        template = self.templates.get(template_name)
        if "values" not in group.complex:
            raise LibertyError(f"{where}: table '{group.kind}' has no values")
        values = []
        for row in group.complex["values"][0]:
            values.append(number_list([row], where))
        indices = []
        for axis in ("index_1", "index_2", "index_3"):
            if axis in group.complex:
                indices.append(number_list(group.complex[axis][0], where))
            elif template is not None and axis in template.complex:
                indices.append(number_list(template.complex[axis][0], where))
        if template is None and template_name not in ("scalar",) and not indices:
            raise LibertyError(f"{where}: table '{group.kind}' names unknown template '{template_name}'")
        flat = [value for row in values for value in row]
        expected = 1
        for axis in indices:
            expected *= len(axis)
        if indices and expected != len(flat):
            raise LibertyError(f"{where}: table '{group.kind}' has {len(flat)} values for indices of {expected}")
        self.counts["tables"] += 1
        self.counts["entries"] += len(flat)
        return {"indices": indices, "values": flat}

    def read_pin(self, cell_name, pin_group, kind):
        name = pin_group.name()
        where = f"{self.path}:{pin_group.line}: {cell_name}/{name}"
        pin = {"kind": kind, "direction": pin_group.attrs.get("direction", ""), "line": pin_group.line}
        function = pin_group.attrs.get("function")
        if function is not None:
            pin["function"] = function
            pin["function_key"] = canonical_expression(function)
        for attr in CAPACITANCE_ATTRS + LIMIT_ATTRS:
            if attr in pin_group.attrs:
                pin[attr] = to_float(pin_group.attrs[attr], where)
        for attr in RANGE_ATTRS:
            if attr in pin_group.complex:
                bounds = number_list(pin_group.complex[attr][0], where)
                if len(bounds) != 2:
                    raise LibertyError(f"{where}: {attr} needs two values")
                pin[attr] = bounds
        arcs = {}
        for timing in pin_group.groups("timing"):
            timing_type = timing.attrs.get("timing_type", "combinational")
            when = timing.attrs.get("when", "")
            key = (name, timing.attrs.get("related_pin", ""), timing_type,
                   timing.attrs.get("timing_sense", ""), canonical_expression(when))
            label = f"{cell_name} {name}<-{key[1]} {timing_type} {key[3]} {when}".rstrip()
            # Repeated keys are paired in file order.
            serial = 1
            while key + (serial,) in arcs:
                serial += 1
            tables = {}
            for table_group in timing.children:
                if table_group.kind in DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES:
                    tables[table_group.kind] = self.read_table(table_group, f"{self.path}:{table_group.line}: {label}")
            arcs[key + (serial,)] = {"label": label, "type": timing_type, "tables": tables}
            self.counts["arcs"] += 1
        pin["arcs"] = arcs
        self.counts["pins"] += 1
        return pin

    def read_cell(self, cell_group):
        name = cell_group.name()
        cell = {"line": cell_group.line, "pins": {}}
        if "area" in cell_group.attrs:
            cell["area"] = to_float(cell_group.attrs["area"], f"{self.path}:{cell_group.line}: {name}")
        for child in cell_group.children:
            if child.kind == "pin":
                for pin_name in child.args:
                    cell["pins"][pin_name] = self.read_pin(name, child, "pin")
            elif child.kind == "bus":
                cell["pins"]["bus " + child.name()] = self.read_pin(name, child, "bus")
                for member in child.groups("pin"):
                    cell["pins"][member.name()] = self.read_pin(name, member, "pin")
        self.counts["cells"] += 1
        return cell


# STATISTICS

def percentile(ordered, fraction):
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(values):
    ordered = sorted(values)
    count = len(ordered)
    if count == 0:
        return {"count": 0}
    return {
        "count": count,
        "mean": sum(ordered) / count,
        "p1": percentile(ordered, 0.01),
        "p50": percentile(ordered, 0.50),
        "p99": percentile(ordered, 0.99),
        "min": ordered[0],
        "max": ordered[-1],
        "positive": sum(1 for value in ordered if value > 0),
        "negative": sum(1 for value in ordered if value < 0),
        "zero": sum(1 for value in ordered if value == 0),
    }


class Tally:
    """Differences of one quantity, relative to the old value."""

    def __init__(self):
        self.relative = []
        self.absolute = []
        self.zero_reference = 0
        self.index_mismatch = 0
        self.by_cell = defaultdict(lambda: [0.0, 0.0, ""])

    def add(self, cell, old, new, where):
        self.absolute.append(new - old)
        if old == 0:
            if new != 0:
                self.zero_reference += 1
            else:
                self.relative.append(0.0)
            return
        relative = (new - old) / abs(old)
        self.relative.append(relative)
        record = self.by_cell[cell]
        if abs(relative) > abs(record[0]):
            record[0] = relative
            record[1] = new - old
            record[2] = where

    def summary(self, top):
        changed = [item for item in self.by_cell.items() if item[1][0] != 0]
        worst = sorted(changed, key=lambda item: -abs(item[1][0]))[:top]
        return {
            "relative": distribution(self.relative),
            "absolute": distribution(self.absolute),
            "zero_reference": self.zero_reference,
            "index_mismatch": self.index_mismatch,
            "largest": [{"cell": cell, "relative": record[0], "absolute": record[1], "where": record[2]}
                        for cell, record in worst],
        }


# COMPARISON

class Comparison:
    def __init__(self, old, new, allowed, scope_cells):
        self.old = old
        self.new = new
        self.errors = []
        self.functions = []
        self.unpaired_allowed = []
        self.scopes = {"all": None}
        if scope_cells is not None:
            self.scopes["design"] = scope_cells
        self.tallies = {scope: defaultdict(Tally) for scope in self.scopes}
        self.ranges = {scope: {"old": defaultdict(list), "new": defaultdict(list)} for scope in self.scopes}
        self.cell_counts = {scope: 0 for scope in self.scopes}
        self.run(allowed)

    def record(self, cell, quantity, old, new, where):
        for scope, members in self.scopes.items():
            if members is None or cell in members:
                self.tallies[scope][quantity].add(cell, old, new, where)

    def record_mismatch(self, cell, quantity):
        for scope, members in self.scopes.items():
            if members is None or cell in members:
                self.tallies[scope][quantity].index_mismatch += 1

    def run(self, allowed):
        old_cells = self.old.cells
        new_cells = self.new.cells
        for name in sorted(set(old_cells) ^ set(new_cells)):
            side = "old" if name in old_cells else "new"
            if name in allowed:
                self.unpaired_allowed.append((name, side, allowed[name]))
            else:
                self.errors.append(f"cell {name} is only in the {side} library")
        for name in sorted(set(old_cells) & set(new_cells)):
            for scope, members in self.scopes.items():
                if members is None or name in members:
                    self.cell_counts[scope] += 1
            self.compare_cell(name, old_cells[name], new_cells[name])

    def compare_cell(self, name, old, new):
        if "area" in old and "area" in new:
            self.record(name, "area", old["area"], new["area"], name)
        elif ("area" in old) != ("area" in new):
            self.errors.append(f"cell {name}: area given in one library only")
        for pin_name in sorted(set(old["pins"]) ^ set(new["pins"])):
            side = "old" if pin_name in old["pins"] else "new"
            self.errors.append(f"pin {name}/{pin_name} is only in the {side} library")
        for pin_name in sorted(set(old["pins"]) & set(new["pins"])):
            self.compare_pin(name, pin_name, old["pins"][pin_name], new["pins"][pin_name])

    def compare_pin(self, cell, pin_name, old, new):
        where = f"{cell}/{pin_name}"
        if old.get("function_key") != new.get("function_key"):
            self.functions.append((where, old.get("function"), new.get("function")))
        for attr in CAPACITANCE_ATTRS + LIMIT_ATTRS:
            if attr in old and attr in new:
                self.record(cell, attr, old[attr], new[attr], where)
        for attr, nominal_attr in zip(RANGE_ATTRS, ("rise_capacitance", "fall_capacitance")):
            for side, pin in (("old", old), ("new", new)):
                if attr in pin:
                    low, high = pin[attr]
                    nominal = pin.get(nominal_attr, pin.get("capacitance"))
                    if nominal is None or nominal == 0:
                        self.errors.append(f"{where}: {attr} without a nominal value")
                        continue
                    for scope, members in self.scopes.items():
                        if members is None or cell in members:
                            store = self.ranges[scope][side]
                            store["below"].append((nominal - low) / nominal)
                            store["above"].append((high - nominal) / nominal)
                            store["width"].append((high - low) / nominal)
                            store["pins"].append(where)
                            store["extent"].append(((high - low) / nominal, (nominal - low) / nominal,
                                                    (high - nominal) / nominal, f"{where} {attr}"))
            if attr in old and attr in new:
                self.record(cell, attr + "_low", old[attr][0], new[attr][0], where)
                self.record(cell, attr + "_high", old[attr][1], new[attr][1], where)
        for key in sorted(set(old["arcs"]) ^ set(new["arcs"])):
            side = "old" if key in old["arcs"] else "new"
            arc = (old if side == "old" else new)["arcs"][key]
            self.errors.append(f"arc '{arc['label']}' is only in the {side} library")
        for key in sorted(set(old["arcs"]) & set(new["arcs"])):
            self.compare_arc(cell, old["arcs"][key], new["arcs"][key])

    def compare_arc(self, cell, old, new):
        for table in sorted(set(old["tables"]) ^ set(new["tables"])):
            side = "old" if table in old["tables"] else "new"
            self.errors.append(f"table {table} of arc '{old['label']}' is only in the {side} library")
        for table in sorted(set(old["tables"]) & set(new["tables"])):
            if table in DELAY_TABLES:
                quantity = "delay"
            elif table in TRANSITION_TABLES:
                quantity = "transition"
            else:
                quantity = constraint_class(old["type"])
            old_table = old["tables"][table]
            new_table = new["tables"][table]
            if old_table["indices"] != new_table["indices"] or len(old_table["values"]) != len(new_table["values"]):
                self.record_mismatch(cell, quantity)
                continue
            where = f"{old['label']} {table}"
            for old_value, new_value in zip(old_table["values"], new_table["values"]):
                self.record(cell, quantity, old_value, new_value, where)

    def summary(self, top):
        result = {
            "old": {"path": self.old.path, "library": self.old.name, **self.old.header, **self.old.counts},
            "new": {"path": self.new.path, "library": self.new.name, **self.new.header, **self.new.counts},
            "unpaired_allowed": [{"cell": name, "side": side, "reason": reason}
                                 for name, side, reason in self.unpaired_allowed],
            "function_differences": [{"pin": where, "old": old, "new": new} for where, old, new in self.functions],
            "errors": self.errors,
            "scopes": {},
        }
        for scope in self.scopes:
            quantities = {name: tally.summary(top) for name, tally in sorted(self.tallies[scope].items())}
            ranges = {}
            for side in ("old", "new"):
                store = self.ranges[scope][side]
                ranges[side] = {
                    "pins": len(store["pins"]),
                    "below_nominal": distribution(store["below"]),
                    "above_nominal": distribution(store["above"]),
                    "width": distribution(store["width"]),
                    "widest": [{"pin": label, "width": width, "below": below, "above": above}
                               for width, below, above, label in sorted(store["extent"], reverse=True)[:top]],
                }
            result["scopes"][scope] = {"cells": self.cell_counts[scope], "quantities": quantities,
                                       "capacitance_ranges": ranges}
        return result


# REPORT

ORDER = ("delay", "transition", "setup", "hold", "recovery_removal", "pulse_width", "other_constraint",
         "capacitance", "rise_capacitance", "fall_capacitance",
         "rise_capacitance_range_low", "rise_capacitance_range_high",
         "fall_capacitance_range_low", "fall_capacitance_range_high",
         "max_capacitance", "max_transition", "area")


def percent(value):
    return "n/a" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{100 * value:+.3f}%"


def print_report(result, top, output):
    for side in ("old", "new"):
        info = result[side]
        print(f"{side}: {info['path']}", file=output)
        print(f"  library {info['library']}, revision {info['revision']}, date {info['date']}", file=output)
        print(f"  read {info.get('cells', 0)} cells, {info.get('pins', 0)} pins, {info.get('arcs', 0)} arcs, "
              f"{info.get('tables', 0)} tables, {info.get('entries', 0)} table entries", file=output)
    for entry in result["unpaired_allowed"]:
        print(f"allowed unpaired cell {entry['cell']} ({entry['side']} only): {entry['reason']}", file=output)
    for scope, data in result["scopes"].items():
        print("", file=output)
        print(f"SCOPE {scope}: {data['cells']} paired cells", file=output)
        header = (f"  {'quantity':30s} {'count':>7s} {'mean':>9s} {'p1':>9s} {'p50':>9s} {'p99':>9s} "
                  f"{'min':>9s} {'max':>9s} {'+/-/0':>15s} {'idx':>4s} {'zero':>4s}")
        print("  relative difference (new - old) / |old|", file=output)
        print(header, file=output)
        names = [name for name in ORDER if name in data["quantities"]]
        names += [name for name in data["quantities"] if name not in ORDER]
        for name in names:
            quantity = data["quantities"][name]
            stats = quantity["relative"]
            if stats["count"] == 0:
                print(f"  {name:30s} {0:7d} {'':>9s} {'':>9s} {'':>9s} {'':>9s} {'':>9s} {'':>9s} {'':>15s} "
                      f"{quantity['index_mismatch']:4d} {quantity['zero_reference']:4d}", file=output)
                continue
            signs = f"{stats['positive']}/{stats['negative']}/{stats['zero']}"
            print(f"  {name:30s} {stats['count']:7d} {percent(stats['mean']):>9s} {percent(stats['p1']):>9s} "
                  f"{percent(stats['p50']):>9s} {percent(stats['p99']):>9s} {percent(stats['min']):>9s} "
                  f"{percent(stats['max']):>9s} {signs:>15s} {quantity['index_mismatch']:4d} "
                  f"{quantity['zero_reference']:4d}", file=output)
        print("  (idx: tables whose index vectors differ, not compared; zero: entries with an old value of 0)",
              file=output)
        print("  absolute difference new - old (library units)", file=output)
        for name in names:
            stats = data["quantities"][name]["absolute"]
            if stats["count"]:
                print(f"  {name:30s} mean {stats['mean']:+.6g} p1 {stats['p1']:+.6g} p50 {stats['p50']:+.6g} "
                      f"p99 {stats['p99']:+.6g} min {stats['min']:+.6g} max {stats['max']:+.6g}", file=output)
        print(f"  largest relative differences by cell (top {top})", file=output)
        for name in names:
            for entry in data["quantities"][name]["largest"]:
                print(f"  {name:22s} {entry['cell']:32s} {percent(entry['relative']):>10s} "
                      f"({entry['absolute']:+.5g})  {entry['where']}", file=output)
        print("  capacitance ranges, ends relative to the nominal rise or fall value", file=output)
        for side in ("old", "new"):
            ranges = data["capacitance_ranges"][side]
            print(f"  {side}: {ranges['pins']} ranges", file=output)
            for label in ("below_nominal", "above_nominal", "width"):
                stats = ranges[label]
                if stats["count"]:
                    print(f"    {label:14s} mean {percent(stats['mean'])} p1 {percent(stats['p1'])} "
                          f"p50 {percent(stats['p50'])} p99 {percent(stats['p99'])} "
                          f"min {percent(stats['min'])} max {percent(stats['max'])}", file=output)
            for entry in ranges["widest"]:
                if entry["width"] > 0:
                    print(f"    widest {entry['pin']:48s} width {percent(entry['width'])} below "
                          f"{percent(entry['below'])} above {percent(entry['above'])}", file=output)
    print("", file=output)
    print(f"function differences: {len(result['function_differences'])}", file=output)
    for entry in result["function_differences"]:
        print(f"  {entry['pin']}: '{entry['old']}' -> '{entry['new']}'", file=output)
    print(f"errors: {len(result['errors'])}", file=output)
    for error in result["errors"]:
        print(f"  ERROR: {error}", file=output)


# COMMAND LINE

def read_cell_list(argument):
    names = []
    try:
        with open(argument, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        if "," not in argument and "/" in argument:
            raise LibertyError(f"cell list {argument} not found")
        lines = argument.split(",")
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line.split()[0])
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Compare an old and a new Liberty file arc by arc.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cells", help="cells the design uses: a file with one name a line, or a comma list")
    parser.add_argument("--allow-unpaired", action="append", default=[], metavar="CELL=REASON",
                        help="a cell that may exist in one library only, with the reason")
    parser.add_argument("--json", help="write the summary to this file")
    parser.add_argument("--top", type=int, default=8, help="cells listed per quantity")
    args = parser.parse_args()

    allowed = {}
    for entry in args.allow_unpaired:
        name, _, reason = entry.partition("=")
        if not name or not reason.strip():
            print(f"ERROR: --allow-unpaired needs CELL=REASON, got '{entry}'", file=sys.stderr)
            return 2
        allowed[name.strip()] = reason.strip()

    try:
        scope_cells = read_cell_list(args.cells) if args.cells else None
        old = Library(args.old)
        new = Library(args.new)
    except (LibertyError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    if scope_cells is not None:
        missing = sorted(name for name in scope_cells if name not in old.cells and name not in new.cells)
        if missing:
            print(f"cells of the list in neither library: {' '.join(missing)}")
        scope_cells = scope_cells - set(missing)

    comparison = Comparison(old, new, allowed, scope_cells)
    result = comparison.summary(args.top)
    print_report(result, args.top, sys.stdout)
    if args.json:
        with open(args.json, "w", encoding="utf-8") as handle:
            json.dump(result, handle, indent=1, allow_nan=False, default=str)
            handle.write("\n")
    for error in result["errors"]:
        print(f"ERROR: {error}", file=sys.stderr)
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())

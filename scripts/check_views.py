#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
COMBINATIONAL = {"combinational", "combinational_rise", "combinational_fall"}

# SDC commands that do not decide which ports are timed
SDC_OTHER = {
    "current_design", "set_units", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "group_path",
}


class ViewError(Exception):
    pass


def unparsed(path, number, line):
    raise ViewError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")


# PORTS
def verilog_ports(path, top):
    ports = {}
    in_module = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("//")[0].strip()
            if not in_module:
                in_module = bool(re.match(rf"module\s+{re.escape(top)}\b", text))
                continue
            if re.match(r"(input|output|inout)\b", text):
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;$", text)
                if not declaration:
                    unparsed(path, number, line)
                direction, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and text:
                break
    if not in_module:
        raise ViewError(f"{path}: no module {top}")
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


def lef_ports(path, top):
    ports = {}
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == top and words[0] == "PIN":
                pin = words[1]
            elif macro == top and pin and words[0] == "DIRECTION":
                ports[pin] = words[1].lower()
            elif macro == top and pin and words[:2] == ["END", pin]:
                pin = None
    if not ports:
        raise ViewError(f"{path}: no pins of macro {top}")
    return ports


def read_ports(path, top):
    if path.suffix == ".lef":
        return lef_ports(path, top)
    return verilog_ports(path, top)


# SDC
def tcl_words(text):
    """Split one command into words, keeping [...], {...} and "..." whole."""
    words = []
    word = ""
    depth = 0
    quoted = False
    for char in text:
        if char in "[{" and not quoted:
            depth += 1
        elif char in "]}" and not quoted:
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        elif char == ";" and depth == 0 and not quoted:
            return None
        if char.isspace() and depth == 0 and not quoted:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth or quoted:
        return None
    if word:
        words.append(word)
    return words


def port_patterns(word):
    found = re.findall(r"get_ports\s+(?:-quiet\s+)?(\{[^{}]*\}|[^\s\[\]{}]+)", word)
    patterns = []
    for item in found:
        patterns.extend(item.strip("{}").split())
    return patterns


def match_ports(patterns, ports, path):
    matched = set()
    for pattern in patterns:
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
        hits = {port for port in ports if expression.match(port)}
        if not hits:
            raise ViewError(f"{path}: port pattern {pattern} matches no port")
        matched |= hits
    return matched


def read_sdc(path, ports):
    timed = set()
    clock_ports = set()
    held = set()
    commands = []
    pending = ""
    start = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.rstrip("\n")
            if not pending and (not stripped.strip() or stripped.lstrip().startswith("#")):
                continue
            if not pending:
                start = number
            if stripped.endswith("\\"):
                pending += stripped[:-1] + " "
                continue
            commands.append((start, pending + stripped))
            pending = ""
    if pending:
        unparsed(path, start, pending)
    for number, command in commands:
        words = tcl_words(command)
        if not words:
            unparsed(path, number, command)
        name = words[0]
        if name in ("set_input_delay", "set_output_delay"):
            patterns = port_patterns(words[-1])
            if not patterns:
                unparsed(path, number, command)
            timed |= match_ports(patterns, ports, path)
        elif name in ("create_clock", "create_generated_clock"):
            clock_ports |= match_ports(port_patterns(words[-1]), ports, path)
        elif name == "set_case_analysis":
            if len(words) != 3 or words[1] not in ("0", "1", "zero", "one", "rise", "rising", "fall", "falling"):
                unparsed(path, number, command)
            held |= match_ports(port_patterns(words[2]), ports, path)
        elif name not in SDC_OTHER:
            unparsed(path, number, command)
    return timed - clock_ports - held, clock_ports, held


# LIBERTY
def read_liberty(path, top):
    """Timing groups of the cell top: {pin: [(timing_type, related pins)]}."""
    library = None
    cells = []
    stack = []
    arcs = {}
    timing = None
    comment = False
    statement = ""
    start = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if comment:
                if "*/" not in text:
                    continue
                comment = False
                text = text.split("*/", 1)[1]
            text = re.sub(r"/\*.*?\*/", " ", text)
            if "/*" in text:
                comment = True
                text = text.split("/*", 1)[0]
            text = text.strip()
            if not text:
                continue
            if statement or text.endswith("\\"):
                if not statement:
                    start = number
                statement += text.rstrip("\\") + " "
                if text.endswith("\\"):
                    continue
                text = statement.strip()
                statement = ""
            else:
                start = number
            group = re.match(r"(\w+)\s*\(\s*(.*?)\s*\)\s*\{$", text)
            simple = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", text)
            complex_ = re.match(r"(\w+)\s*\((.*)\)\s*;$", text)
            if group:
                kind, argument = group.group(1), group.group(2).strip('"')
                if kind == "library":
                    library = argument
                if kind == "cell":
                    cells.append(argument)
                if kind == "timing":
                    timing = {"type": "combinational", "related": []}
                stack.append((kind, argument))
            elif text == "}":
                if not stack:
                    unparsed(path, start, line)
                kind, argument = stack.pop()
                if kind == "timing":
                    owner = [name for kind, name in stack if kind in ("pin", "bus")]
                    cells = [name for kind, name in stack if kind == "cell"]
                    if cells == [top] and owner:
                        arcs.setdefault(owner[-1], []).append((timing["type"], timing["related"]))
                    timing = None
            elif simple:
                if timing is not None and simple.group(1) == "timing_type":
                    timing["type"] = simple.group(2)
                elif timing is not None and simple.group(1) == "related_pin":
                    timing["related"] = simple.group(2).strip('"').split()
            elif not complex_:
                unparsed(path, start, line)
    if stack or comment or statement:
        raise ViewError(f"{path}: ends inside a group or comment")
    if library is None:
        raise ViewError(f"{path}: no library group")
    if top not in cells:
        raise ViewError(f"{path}: no cell {top}")
    return library, arcs


# HEADERS
# Each view opens with a comment that names what its file name says. The
# Liberty release and the source run are named in every view.
NAMED = {
    "lib": ("Level", "Corner", "Mode"),
    "spef": ("Level", "Corner"),
    "sdc": ("Level", "Mode"),
    "lef": ("Level",),
    "v": ("Level",),
}
HEADER_KEYS = ("Level", "Corner", "Mode", "Liberty", "Source")
COMMENT_MARKS = {"spef": "//", "v": "//", "sdc": "#", "lef": "#"}


def header_lines(path, kind):
    """The opening comment of a view, without its comment marks."""
    lines = []
    with open(path) as file:
        if kind == "lib":
            first = file.readline()
            if first.strip() != "/*":
                raise ViewError(f"{path}: does not open with a header comment")
            for number, line in enumerate(file, 2):
                text = line.rstrip("\n")
                if text.strip() == "*/":
                    return lines
                if not text.startswith(" *"):
                    unparsed(path, number, line)
                lines.append(text[2:].strip())
            raise ViewError(f"{path}: header comment does not end")
        mark = COMMENT_MARKS[kind]
        for line in file:
            if not line.startswith(mark):
                break
            lines.append(line[len(mark):].strip())
    if not lines:
        raise ViewError(f"{path}: does not open with a header comment")
    return lines


def header_problems(path, kind, expected):
    """What is wrong with a view's header: expected maps Level, Corner and Mode to the file name's."""
    found = {}
    problems = []
    for text in header_lines(path, kind):
        match = re.match(r"([A-Z]\w*):\s*(.*?)\s*$", text)
        if not match or match.group(1) not in HEADER_KEYS:
            continue
        key, value = match.groups()
        if key in found:
            problems.append(f"header has two {key} lines")
        elif not value:
            problems.append(f"header line {key} is empty")
        found[key] = value
    for key in HEADER_KEYS:
        wanted = key in NAMED[kind] or key in ("Liberty", "Source")
        if key not in found:
            if wanted:
                problems.append(f"header has no {key} line")
        elif not wanted:
            problems.append(f"header names {key.lower()} {found[key]}, which a .{kind} view does not carry")
        elif key in expected and found[key] != expected[key]:
            problems.append(f"header names {key.lower()} {found[key]}, the file name {expected[key]}")
    return found, problems


def spef_design(path):
    """The design that a SPEF names, read from the lines ahead of its name map."""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["*DESIGN"] and len(words) == 2:
                return words[1].strip('"')
            if words[:1] and words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                break
    raise ViewError(f"{path}: no *DESIGN line ahead of the nets")


def port_arcs(port, direction, arcs):
    """Names of the arcs that time a port; empty when it has none."""
    bus = port.split("[")[0]
    own = arcs.get(port, []) + (arcs.get(bus, []) if bus != port else [])
    if direction == "output":
        return sorted({kind for kind, related in own if kind in CLOCK_TO_OUTPUT | COMBINATIONAL})
    kinds = {kind for kind, related in own}
    found = set()
    if kinds & SETUP and kinds & HOLD:
        found |= (kinds & SETUP) | (kinds & HOLD)
    for pin, groups in arcs.items():
        for kind, related in groups:
            if kind in COMBINATIONAL and (port in related or bus in related):
                found.add(kind)
    return sorted(found)


def missing_reason(port, direction, arcs):
    bus = port.split("[")[0]
    kinds = {kind for kind, related in arcs.get(port, []) + arcs.get(bus, [])}
    if direction == "output":
        return "no clock-to-output or combinational arc"
    missing = [name for name, group in (("setup", SETUP), ("hold", HOLD)) if not kinds & group]
    return "no " + " or ".join(missing) + " arc and no combinational arc"


def compact(names):
    buses = {}
    for name in names:
        buses.setdefault(name.split("[")[0], []).append(name)
    return ", ".join(base if members == [base] else f"{base}[*] ({len(members)})" for base, members in sorted(buses.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Fails on a view whose header differs from its file name, and on a port "
                                                 "timed in a mode without an arc in that mode's models.")
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--level", required=True, help="level that names the view files and Liberty libraries")
    parser.add_argument("--top", required=True, help="top module, the cell of the views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--ports", type=Path, help="Verilog or LEF with the ports (default: the views' Verilog)")
    arguments = parser.parse_args()
    level = arguments.level
    top = arguments.top
    views = arguments.views
    if not re.fullmatch(r"\w+", level):
        print(f"views: no level given or not a name: '{level}'")
        print("VIEWS FAIL (1 failed)")
        return 1

    failures = 0

    def header(label, path, kind, corner=None, mode=None):
        """Reports a view's header; False where the view is missing or unreadable."""
        nonlocal failures
        expected = {"Level": level}
        if corner:
            expected["Corner"] = corner
        if mode:
            expected["Mode"] = mode
        try:
            found, problems = header_problems(path, kind, expected)
        except FileNotFoundError:
            print(f"{label}: missing {path}")
            failures += 1
            return False
        except (OSError, ViewError) as error:
            print(f"{label}: {error}")
            failures += 1
            return False
        for problem in problems:
            print(f"{label}: {path}: {problem}")
        failures += len(problems)
        if not problems:
            named = ", ".join(f"{key.lower()} {found[key]}" for key in NAMED[kind])
            print(f"{label}: {path}: header names {named}")
        return True

    # NETLIST, ABSTRACT AND PARASITICS
    netlist = views / f"{level}.v"
    if header("netlist", netlist, "v"):
        try:
            netlist_ports = verilog_ports(netlist, top)
        except (OSError, ViewError) as error:
            print(f"netlist: {error}")
            failures += 1
            netlist_ports = None
    else:
        netlist_ports = None
    ports_file = arguments.ports or netlist
    ports = netlist_ports
    if arguments.ports:
        ports = None
        try:
            ports = read_ports(ports_file, top)
        except FileNotFoundError:
            print(f"views: missing {ports_file}")
            failures += 1
        except (OSError, ViewError) as error:
            print(f"views: {error}")
            failures += 1
    if ports is not None:
        inputs = sum(1 for direction in ports.values() if direction == "input")
        print(f"views: {ports_file}: {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs and inouts)")

    abstract = views / f"{level}.lef"
    if header("abstract", abstract, "lef"):
        try:
            lef_ports(abstract, top)
        except (OSError, ViewError) as error:
            print(f"abstract: {error}")
            failures += 1

    for corner in arguments.corners:
        parasitics = views / f"{level}_{corner}.spef"
        if header(f"parasitics {corner}", parasitics, "spef", corner=corner):
            try:
                design = spef_design(parasitics)
            except (OSError, ViewError) as error:
                print(f"parasitics {corner}: {error}")
                failures += 1
                continue
            if design != top:
                print(f"parasitics {corner}: {parasitics}: design {design}, expected {top}")
                failures += 1

    # MODES
    if ports is None:
        print("views: no ports read, so no mode is checked")
        print(f"VIEWS FAIL ({failures} failed)")
        return 1
    for mode in arguments.modes:
        sdc = views / f"{level}_{mode}.sdc"
        if not header(mode, sdc, "sdc", mode=mode):
            continue
        try:
            timed, clock_ports, held = read_sdc(sdc, ports)
        except (OSError, ViewError) as error:
            print(f"{mode}: {error}")
            failures += 1
            continue
        timed_inputs = sorted(port for port in timed if ports[port] == "input")
        timed_outputs = sorted(port for port in timed if ports[port] == "output")
        print(f"{mode}: {sdc}: {len(timed)} timed ports ({len(timed_inputs)} inputs, {len(timed_outputs)} outputs), "
              f"clocks {' '.join(sorted(clock_ports)) or 'none'}, held {' '.join(sorted(held)) or 'none'}")
        print(f"{mode}: timed inputs {compact(timed_inputs)}")
        print(f"{mode}: timed outputs {compact(timed_outputs)}")
        for corner in arguments.corners:
            model = views / f"{level}_{corner}_{mode}.lib"
            if not header(f"{mode} {corner}", model, "lib", corner=corner, mode=mode):
                continue
            try:
                library, arcs = read_liberty(model, top)
            except (OSError, ViewError) as error:
                print(f"{mode} {corner}: {error}")
                failures += 1
                continue
            if library != f"{level}_{corner}_{mode}":
                print(f"{mode} {corner}: {model}: library {library}, expected {level}_{corner}_{mode}")
                failures += 1
            if not arcs:
                print(f"{mode} {corner}: {model}: no timing arcs of cell {top}")
                failures += 1
                continue
            count = sum(len(groups) for groups in arcs.values())
            without = []
            for port in timed_inputs + timed_outputs:
                if not port_arcs(port, ports[port], arcs):
                    without.append(port)
            print(f"{mode} {corner}: {model}: library {library}, {count} arcs on {len(arcs)} pins, "
                  f"{len(timed) - len(without)} of {len(timed)} timed ports with an arc")
            for port in without:
                print(f"{mode} {corner}: {port} ({ports[port]}) is timed in {mode} but has "
                      f"{missing_reason(port, ports[port], arcs)}")
            failures += len(without)

    print("VIEWS PASS" if not failures else f"VIEWS FAIL ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

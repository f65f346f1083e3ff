#!/usr/bin/env python3
"""Compare setup paths of two timing sessions endpoint by endpoint and stage by stage.

  trace_compare.py select LIST [--worst N] [--per-class K] [--also LIST ...]
  trace_compare.py slacks LIST [LIST ...] [--endpoints FILE]
  trace_compare.py classes LIST [LIST ...]
  trace_compare.py stages REPORT_A REPORT_B [--endpoints FILE] [--table N]
  trace_compare.py nominal LIBERTY_IN LIBERTY_OUT

A LIST is an endpoint list written by scripts/trace_paths.tcl or the
sign-off timing table (sta.tsv). A REPORT is a trace report of
scripts/trace_paths.tcl or a report_checks file in the same format.
"""

import argparse
import os
import re
import sys


class TraceError(Exception):
    pass


def read_text(name):
    if not os.path.isfile(name):
        raise TraceError(f"no file {name}")
    with open(name) as handle:
        return handle.read().splitlines()


# ENDPOINT LISTS

# Other records of sign-off's timing table, which carry no endpoint slack.
SIGNOFF_RECORDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest",
                   "port", "reference", "register", "sdc", "sink", "width", "worst"}

def read_list(name):
    """Setup slack by endpoint: {endpoint: (slack, startpoint)}."""
    slacks = {}
    for number, line in enumerate(read_text(name), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                # sign-off's table: slack, min or max, check, flag, value, endpoint, startpoint
                if fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                    continue
                slack, end, start = float(fields[4]), fields[5], fields[6]
            elif fields[0] in ("setup", "output", "bound", "other"):
                if fields[0] not in ("setup", "output"):
                    continue
                slack, end, start = float(fields[1]), fields[2], fields[3]
            elif fields[0] in SIGNOFF_RECORDS:
                continue
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise TraceError(f"{name}:{number}: unparsed line: {line[:80]}")
        if end not in slacks or slack < slacks[end][0]:
            slacks[end] = (slack, start)
    if not slacks:
        raise TraceError(f"{name}: no setup endpoint")
    return slacks


def endpoint_class(end, start):
    """The class of a path, by the rules of scripts/class_list.tcl."""
    instance = end.rsplit("/", 1)[0]
    if "/" not in start and "/" not in end:
        return "ports"
    if "/" not in start or "/" not in end:
        return "ports"
    if "u_sram" in start and "u_macro" in start:
        return "sram_read"
    if "u_gate" in instance:
        return "clock_gate"
    start_instance = start.rsplit("/", 1)[0]
    if re.search(r"\.u_group\.pin(01|2)_", start_instance):
        return "after_read"
    if "u_macro" in instance:
        return "sram_input"
    if re.search(r"\.u_lane.*\.sum_1", instance):
        return "pre_add"
    if re.search(r"\.u_lane.*\.product", instance):
        return "product"
    if instance.startswith("u_sideband_"):
        return "sideband"
    stem = re.sub(r"\[[0-9]+\]", "[*]", instance)
    stem = re.sub(r"\$.*$", "", stem)
    stem = re.sub(r"_copy[0-9]+", "", stem)
    return "other " + stem


def read_endpoints(name):
    ends = []
    for line in read_text(name):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        ends.append((fields[0], fields[1] if len(fields) > 1 else ""))
    if not ends:
        raise TraceError(f"{name}: no endpoint")
    return ends


def command_select(options):
    """The worst endpoints of each list and the worst of every class among them."""
    lists = [read_list(options.list)] + [read_list(name) for name in options.also]
    chosen = []
    for slacks in lists:
        ranked = sorted(slacks.items(), key=lambda item: item[1][0])
        classes = []
        for end, (slack, start) in ranked[:options.worst]:
            if end not in [c[0] for c in chosen]:
                chosen.append((end, start))
            if endpoint_class(end, start) not in classes:
                classes.append(endpoint_class(end, start))
        for name in classes:
            members = [(end, start) for end, (slack, start) in ranked if endpoint_class(end, start) == name]
            for end, start in members[:options.per_class]:
                if end not in [c[0] for c in chosen]:
                    chosen.append((end, start))
    first = lists[0]
    for end, start in chosen:
        if end not in first:
            raise TraceError(f"endpoint {end} not in {options.list}")
        start = first[end][1]
        print(f"{end} {start}  # {endpoint_class(end, start)}")
    return 0


def command_slacks(options):
    lists = [(name, read_list(name)) for name in options.lists]
    if options.endpoints:
        ends = [end for end, _ in read_endpoints(options.endpoints)]
    else:
        ends = sorted(lists[0][1], key=lambda end: lists[0][1][end][0])[:20]
    for name, slacks in lists:
        for end in ends:
            if end not in slacks:
                raise TraceError(f"endpoint {end} not in {name}")
    for index, (name, _) in enumerate(lists):
        print(f"# list {index}: {name}")
    header = ["endpoint", "class"] + [f"slack{index}" for index in range(len(lists))]
    header += [f"d{index}" for index in range(1, len(lists))]
    print("\t".join(header))
    sums = [0.0] * len(lists)
    for end in ends:
        start = lists[0][1][end][1]
        values = [slacks[end][0] for _, slacks in lists]
        sums = [total + value for total, value in zip(sums, values)]
        row = [end, endpoint_class(end, start)] + [f"{value:.4f}" for value in values]
        row += [f"{value - values[0]:+.4f}" for value in values[1:]]
        print("\t".join(row))
    means = [total / len(ends) for total in sums]
    worst = [min(slacks[end][0] for end in ends) for _, slacks in lists]
    print("\t".join(["mean", ""] + [f"{m:.4f}" for m in means] + [f"{m - means[0]:+.4f}" for m in means[1:]]))
    print("\t".join(["worst of these", ""] + [f"{w:.4f}" for w in worst] + [f"{w - worst[0]:+.4f}" for w in worst[1:]]))
    overall = [min(value for value, _ in slacks.values()) for _, slacks in lists]
    print("\t".join(["worst overall", ""] + [f"{w:.4f}" for w in overall] + [f"{w - overall[0]:+.4f}" for w in overall[1:]]))
    return 0


def command_classes(options):
    """Worst slack of each endpoint class in each list."""
    lists = [(name, read_list(name)) for name in options.lists]
    worst = {}
    for index, (name, slacks) in enumerate(lists):
        print(f"# list {index}: {name}")
        for end, (slack, start) in slacks.items():
            key = endpoint_class(end, start)
            row = worst.setdefault(key, [None] * len(lists))
            if row[index] is None or slack < row[index]:
                row[index] = slack
    print("\t".join(["class"] + [f"worst{index}" for index in range(len(lists))]))
    for key in sorted(worst, key=lambda key: min(v for v in worst[key] if v is not None)):
        print("\t".join([key] + ["." if value is None else f"{value:.4f}" for value in worst[key]]))
    return 0


# PATH REPORTS

NUMBER = re.compile(r"-?\d+\.\d+|\d+")
ADJUSTMENTS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "setup",
    "library recovery time": "setup",
    "output external delay": "external",
    "input external delay": "input_delay",
    "clock source latency": "source",
}


class Path:
    def __init__(self):
        self.start = self.end = self.group = None
        self.launch = []
        self.data = []
        self.capture = []
        self.adjust = {}
        self.edge = None
        self.arrival = self.required = self.slack = None
        self.start_is_port = False
        self.end_is_port = False


def parse_columns(header):
    columns = {}
    for match in re.finditer(r"\S+", header):
        columns[match.group()] = match.end()
    for name in ("Delay", "Time", "Description"):
        if name not in columns:
            raise TraceError(f"unparsed header: {header}")
    return columns


def parse_point(line, columns, where):
    """Fields of one report line by the header's column ends."""
    description_start = columns["Time"] + 1
    numbers = {}
    for match in NUMBER.finditer(line[:description_start]):
        name = min((name for name in columns if name != "Description"),
                   key=lambda name: abs(columns[name] - match.end()))
        if abs(columns[name] - match.end()) > 1:
            raise TraceError(f"{where}: unparsed line: {line.strip()[:80]}")
        numbers[name] = float(match.group())
    return numbers, line[description_start:].strip()


def read_report(name):
    lines = read_text(name)
    paths = []
    path = None
    section = None
    columns = None
    for number, line in enumerate(lines, 1):
        where = f"{name}:{number}"
        text = line.strip()
        if not text or text.startswith("# trace:") or text.startswith("TRACE ") or set(text) == {"-"}:
            continue
        if text.startswith("Startpoint:"):
            path = Path()
            path.start = text.split()[1]
            section = "head"
            continue
        if path is None:
            raise TraceError(f"{where}: unparsed line: {text[:80]}")
        if section == "head":
            if text.startswith("Endpoint:"):
                path.end = text.split()[1]
            elif text.startswith("(") and "port" in text:
                if path.end is None:
                    path.start_is_port = True
                else:
                    path.end_is_port = True
            elif text.startswith("(") or text.startswith("Path Type:") or text.startswith("Corner:"):
                pass
            elif text.startswith("Path Group:"):
                path.group = text.split(":", 1)[1].strip()
            elif text.startswith("Fanout") or text.startswith("Cap") or text.startswith("Slew") or text.startswith("Delay"):
                columns = parse_columns(line)
                section = "launch"
            else:
                raise TraceError(f"{where}: unparsed line: {text[:80]}")
            continue
        numbers, description = parse_point(line, columns, where)
        if section == "check" and not description.startswith("slack"):
            if description not in ("data required time", "data arrival time"):
                raise TraceError(f"{where}: unparsed line: {text[:80]}")
            continue
        if description == "data arrival time":
            path.arrival = numbers["Time"]
            section = "capture"
            continue
        if description == "data required time":
            path.required = numbers["Time"]
            section = "check"
            continue
        if description.startswith("slack"):
            path.slack = numbers["Time"]
            paths.append(path)
            path = None
            section = None
            continue
        if description.startswith("clock ") and "edge)" in description:
            if section == "capture":
                path.edge = numbers["Time"]
            continue
        if description in ADJUSTMENTS:
            key = ADJUSTMENTS[description]
            if key == "input_delay":
                section = "data"
            path.adjust[key] = path.adjust.get(key, 0.0) + numbers["Delay"]
            continue
        match = re.match(r"([\^v]) (\S+)(?: \((.+)\))?$", description)
        if not match or "Time" not in numbers:
            raise TraceError(f"{where}: unparsed line: {text[:80]}")
        pin, cell = match.group(2), match.group(3) or ""
        point = {"pin": pin, "edge": match.group(1), "cell": cell, "time": numbers["Time"],
                 "delay": numbers.get("Delay", 0.0), "slew": numbers.get("Slew"),
                 "cap": numbers.get("Cap"), "fanout": numbers.get("Fanout")}
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if section == "launch":
            if path.start_is_port and pin == path.start:
                section = "data"
                path.data.append(point)
            else:
                path.launch.append(point)
                if instance == path.start and "/" in pin:
                    section = "data"
        elif section == "data":
            path.data.append(point)
        elif section == "capture":
            path.capture.append(point)
        else:
            raise TraceError(f"{where}: unparsed line: {text[:80]}")
    if path is not None:
        raise TraceError(f"{name}: path to {path.end} has no slack line")
    if not paths:
        raise TraceError(f"{name}: no path")
    return paths


def summary(path):
    launch = path.launch[-1]["time"] if path.launch else 0.0
    capture = (path.capture[-1]["time"] - path.edge) if path.capture else 0.0
    drivers = [p for p in path.data if p["fanout"] is not None]
    loads = [p for p in path.data if p["fanout"] is None]
    cell = sum(p["delay"] for p in drivers)
    net = sum(p["delay"] for p in loads)
    return {
        "launch": launch,
        "data": path.arrival - launch,
        "cell": cell,
        "net": net,
        "capture": capture,
        "crpr": path.adjust.get("crpr", 0.0),
        "uncertainty": path.adjust.get("uncertainty", 0.0),
        "setup": path.adjust.get("setup", 0.0),
        "slack": path.slack,
        "stages": len(drivers),
        "load": sum(p["cap"] or 0.0 for p in drivers),
    }


def stage_delays(points):
    """Delay of each driver output from the previous driver output (net and cell)."""
    stages = []
    previous = None
    net = 0.0
    for point in points:
        if point["fanout"] is None:
            net += point["delay"]
            continue
        stage = dict(point)
        stage["net"] = net
        stage["stage"] = point["time"] - previous if previous is not None else point["delay"]
        stages.append(stage)
        previous = point["time"]
        net = 0.0
    return stages


def command_stages(options):
    paths_a = {path.end: path for path in read_report(options.report_a)}
    paths_b = {path.end: path for path in read_report(options.report_b)}
    if options.endpoints:
        ends = [end.rsplit("/", 1)[0] if "/" in end else end for end, _ in read_endpoints(options.endpoints)]
    else:
        ends = list(paths_a)
    print(f"# A: {options.report_a}")
    print(f"# B: {options.report_b}")
    keys = ["slack", "launch", "data", "cell", "net", "capture", "crpr", "uncertainty", "setup", "load"]
    print("\t".join(["endpoint", "start A", "start B"] + [f"{key} A\t{key} B" for key in keys]))
    classes = {}
    for end in ends:
        for paths, name in ((paths_a, options.report_a), (paths_b, options.report_b)):
            if end not in paths:
                raise TraceError(f"endpoint {end} not in {name}")
        a, b = summary(paths_a[end]), summary(paths_b[end])
        row = [end, paths_a[end].start, paths_b[end].start]
        for key in keys:
            row += [f"{a[key]:.4f}", f"{b[key]:.4f}"]
        print("\t".join(row))
        path = paths_b[end]
        name = endpoint_class(path.end + ("" if path.end_is_port else "/D"),
                              path.start + ("" if path.start_is_port else "/Q"))
        classes.setdefault(name, []).append({key: b[key] - a[key] for key in keys})
    # Slack B-A = capture + crpr + uncertainty + setup - launch - data (all B-A).
    print("\nclass\tendpoints\t" + "\t".join(f"{key} B-A" for key in keys))
    for name in sorted(classes):
        rows = classes[name]
        print("\t".join([name, str(len(rows))] + [f"{sum(r[key] for r in rows) / len(rows):+.4f}" for key in keys]))
    # Stage tables of the first endpoints
    for end in ends[:options.table]:
        path_a, path_b = paths_a[end], paths_b[end]
        print(f"\n## {end}: slack {path_a.slack:.4f} (A) and {path_b.slack:.4f} (B)")
        for label, points_a, points_b in (("launch clock", path_a.launch, path_b.launch),
                                          ("data", path_a.data, path_b.data),
                                          ("capture clock", path_a.capture, path_b.capture)):
            stages_a = {s["pin"]: s for s in stage_delays(points_a)}
            stages_b = stage_delays(points_b)
            print(f"# {label}")
            print("pin\tcell\tfanout\tcap A\tcap B\tslew A\tslew B\tnet A\tnet B\tcell A\tcell B\tstage B-A\ttime A\ttime B")
            for stage in stages_b:
                other = stages_a.get(stage["pin"])
                if other is None:
                    print(f"{stage['pin']}\t{stage['cell']}\t\t\t{stage['cap']}\t\t{stage['slew']}\t\t"
                          f"{stage['net']:.4f}\t\t{stage['delay']:.4f}\t\t\t{stage['time']:.4f}")
                    continue
                print("\t".join([stage["pin"], stage["cell"], f"{stage['fanout']:.0f}",
                                 f"{other['cap'] or 0:.2f}", f"{stage['cap'] or 0:.2f}",
                                 f"{other['slew']:.4f}", f"{stage['slew']:.4f}",
                                 f"{other['net']:.4f}", f"{stage['net']:.4f}",
                                 f"{other['delay']:.4f}", f"{stage['delay']:.4f}",
                                 f"{stage['stage'] - other['stage']:+.4f}",
                                 f"{other['time']:.4f}", f"{stage['time']:.4f}"]))
            missing = [pin for pin in stages_a if pin not in {s["pin"] for s in stages_b}]
            if missing:
                print(f"# only in A: {' '.join(missing)}")
        for key in ("crpr", "uncertainty", "setup"):
            print(f"# {key}: {path_a.adjust.get(key, 0.0):+.4f} (A) {path_b.adjust.get(key, 0.0):+.4f} (B)")
    return 0


# LIBERTY WITHOUT RANGES

def command_nominal(options):
    """Set every capacitance range to the pin's nominal rise or fall value."""
    lines = read_text(options.liberty_in)
    nominal = {}
    changed = 0
    out = []
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*(rise|fall)_capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match:
            nominal[match.group(1)] = match.group(2)
        match = re.match(r"(\s*)(rise|fall)_capacitance_range\s*\(([^)]*)\)\s*;", line)
        if match:
            if match.group(2) not in nominal:
                raise TraceError(f"{options.liberty_in}:{number}: range without a nominal value")
            value = nominal.pop(match.group(2))
            line = f"{match.group(1)}{match.group(2)}_capacitance_range ({value}, {value});"
            changed += 1
        elif "capacitance_range" in line:
            raise TraceError(f"{options.liberty_in}:{number}: unparsed line: {line.strip()[:80]}")
        out.append(line)
    if not changed:
        raise TraceError(f"{options.liberty_in}: no capacitance range")
    with open(options.liberty_out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"nominal: {changed} ranges set to their nominal value in {options.liberty_out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("select")
    select.add_argument("list")
    select.add_argument("--also", nargs="*", default=[])
    select.add_argument("--worst", type=int, default=20)
    select.add_argument("--per-class", type=int, default=5)
    slacks = commands.add_parser("slacks")
    slacks.add_argument("lists", nargs="+")
    slacks.add_argument("--endpoints")
    classes = commands.add_parser("classes")
    classes.add_argument("lists", nargs="+")
    stages = commands.add_parser("stages")
    stages.add_argument("report_a")
    stages.add_argument("report_b")
    stages.add_argument("--endpoints")
    stages.add_argument("--table", type=int, default=3)
    nominal = commands.add_parser("nominal")
    nominal.add_argument("liberty_in")
    nominal.add_argument("liberty_out")
    options = parser.parse_args()
    try:
        return {"select": command_select, "slacks": command_slacks, "classes": command_classes, "stages": command_stages,
                "nominal": command_nominal}[options.command](options)
    except TraceError as error:
        print(f"trace_compare: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

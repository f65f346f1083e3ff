#!/usr/bin/env python3
"""Compare the flow's parasitics with sign-off's, net by net and by net class, and fit per-corner layer values."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
LENGTH_BINS = [(0, 20), (20, 50), (50, 100), (100, 300), (300, 1e9)]
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF
def read_spef(path):
    """Per net: total capacitance (F), ground and coupling parts, resistance sum (ohm), pins."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*"):
                head = line.split(None, 1)[0]
                if head == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    c_unit = float(value) * UNITS[unit.upper()]
                elif head == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    r_unit = float(value) * UNITS[unit.upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif head == "*D_NET":
                    if c_unit is None or r_unit is None:
                        raise InputError(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                    fields = line.split()
                    if len(fields) != 3:
                        raise InputError(f"{path}:{number}: unparsed *D_NET line: {line}")
                    key = fields[1]
                    name = plain(names.get(key[1:], key)) if key.startswith("*") else plain(key)
                    net = {"total": float(fields[2]) * c_unit, "ground": 0.0, "coupling": 0.0,
                           "res": 0.0, "resistors": 0, "pins": 0}
                    nets[name] = net
                    section = "net"
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    if net is None:
                        raise InputError(f"{path}:{number}: *END outside a net")
                    net = None
                    section = None
                elif section == "map" and re.match(r"^\*\d+\s", line):
                    key, name = line.split(None, 1)
                    names[key[1:]] = name.strip()
                elif section == "conn" and head in ("*I", "*P"):
                    net["pins"] += 1
                elif head in ("*D_PNET", "*R_NET", "*R_PNET", "*INDUCTANCE"):
                    raise InputError(f"{path}:{number}: {head} is not read by this script")
                elif section in (None, "map", "ports", "conn"):
                    continue
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line}")
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * c_unit
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * c_unit
                else:
                    raise InputError(f"{path}:{number}: unparsed capacitor: {line}")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: unparsed resistor: {line}")
                net["res"] += float(fields[3]) * r_unit
                net["resistors"] += 1
            elif section in ("map", "ports", "conn", None):
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
    if net is not None:
        raise InputError(f"{path}: ends inside net")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


# DEF
def read_def(path):
    """Per routed signal net: length by layer (um), cuts by via layer, and the net's use."""
    nets = {}
    vias = {}
    scale = None
    section = None
    name = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    def finish(words):
        use = "SIGNAL"
        length = defaultdict(float)
        cuts = defaultdict(int)
        layer = None
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] == "USE":
                use = words[index + 2]
                index += 3
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                point = words[index + 1:close]
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None:
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
                index = close + 1
                continue
            if layer is not None and last is not None and (word in vias or re.match(r"^(Via\d|TopVia\d)", word)):
                cut = vias.get(word) or re.match(r"^(Via\d|TopVia\d)", word).group(1)
                cuts[cut] += 1
            index += 1
        return use, dict(length), dict(cuts)

    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("VIAS "):
                section = "vias"
            elif stripped.startswith("NETS "):
                section = "nets"
                if scale is None:
                    raise InputError(f"{path}:{number}: NETS before UNITS DISTANCE MICRONS")
            elif stripped.startswith("END VIAS") or stripped.startswith("END NETS"):
                section = None
            elif section == "vias" and stripped.startswith("- "):
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", stripped)
                if match:
                    vias[stripped.split()[1]] = match.group(1)
            elif section == "nets":
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    statement = []
                statement.extend(stripped.replace("(", " ( ").replace(")", " ) ").split())
                if stripped.endswith(";") and name is not None:
                    use, length, cuts = finish(statement)
                    nets[name] = {"use": use, "length": length, "cuts": cuts}
                    name = None
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return nets


# STATISTICS
def percentiles(values):
    values = numpy.asarray(values)
    return numpy.median(values), numpy.percentile(values, 10), numpy.percentile(values, 90)


def dominant(net):
    return max(net["length"].items(), key=lambda item: item[1])[0]


def length_bin(length):
    for low, high in LENGTH_BINS:
        if low <= length < high:
            return f"{low:g}-{high:g} um" if high < 1e9 else f">{low:g} um"
    return "?"


def ratio_table(title, pairs, routing, sums=False):
    print(f"\n{title}")
    print(f"  {'group':<14} {'nets':>6} {'C med':>7} {'C p10':>7} {'C p90':>7} {'R med':>7} {'R p10':>7} {'R p90':>7}"
          + (f" {'C sum':>7} {'R sum':>7}" if sums else ""))
    groups = defaultdict(list)
    for name, reference, measured in pairs:
        net = routing[name]
        total = sum(net["length"].values())
        groups["all"].append((reference, measured))
        groups[dominant(net)].append((reference, measured))
        groups[length_bin(total)].append((reference, measured))
    order = ["all"] + LAYERS + [length_bin((low + min(high, 1e6)) / 2) for low, high in LENGTH_BINS]
    for group in order:
        rows = groups.get(group)
        if not rows:
            continue
        c_ratio = [m["total"] / r["total"] for r, m in rows if r["total"] > 0]
        r_ratio = [m["res"] / r["res"] for r, m in rows if r["res"] > 0 and m["res"] > 0]
        c_line = "{:7.3f} {:7.3f} {:7.3f}".format(*percentiles(c_ratio)) if c_ratio else "      -       -       -"
        r_line = "{:7.3f} {:7.3f} {:7.3f}".format(*percentiles(r_ratio)) if r_ratio else "      -       -       -"
        sum_line = ""
        if sums:
            # Ratio of the group's summed values, which the large nets dominate.
            c_sum = sum(m["total"] for r, m in rows) / sum(r["total"] for r, m in rows)
            r_sum = sum(m["res"] for r, m in rows) / max(sum(r["res"] for r, m in rows), 1e-30)
            sum_line = f" {c_sum:7.3f} {r_sum:7.3f}"
        print(f"  {group:<14} {len(rows):>6} {c_line} {r_line}{sum_line}")


def fit_layers(names, routing, spef, layers, cuts):
    """Least squares of each net's C and R on its length by layer and its cuts."""
    lengths = numpy.array([[routing[n]["length"].get(layer, 0.0) for layer in layers] for n in names])
    counts = numpy.array([[routing[n]["cuts"].get(cut, 0) for cut in cuts] for n in names], dtype=float)
    capacitance = numpy.array([spef[n]["total"] for n in names])
    resistance = numpy.array([spef[n]["res"] for n in names])
    # Weight each net by 1/length so that the long nets do not set the fit alone.
    weight = 1.0 / numpy.maximum(lengths.sum(axis=1), 1.0)
    c_fit = numpy.linalg.lstsq(lengths * weight[:, None], capacitance * weight, rcond=None)[0]
    design = numpy.hstack([lengths, counts])
    r_fit = numpy.linalg.lstsq(design * weight[:, None], resistance * weight, rcond=None)[0]
    c_model = lengths @ c_fit
    r_model = design @ r_fit
    return c_fit, r_fit[:len(layers)], r_fit[len(layers):], capacitance / c_model, resistance / r_model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout (final.def)")
    parser.add_argument("--flow", help="the flow's post-route extraction (final.spef)")
    parser.add_argument("--flow-slow", help="the flow's slow copy of its extraction (final_slow.spef), "
                        "compared with sign-off's slow SPEF by net class")
    parser.add_argument("--flow-fast", help="the flow's fast copy (final_fast.spef), compared with sign-off's fast SPEF")
    parser.add_argument("--slow", required=True, help="sign-off's slow corner SPEF")
    parser.add_argument("--fast", required=True, help="sign-off's fast corner SPEF")
    parser.add_argument("--estimate", action="append", default=[], metavar="NAME=SPEF",
                        help="an estimate of the flow to compare too (placement, global route)")
    parser.add_argument("--min-nets", type=int, default=2000, help="fewest nets for a fit")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest routed net taken, um")
    parser.add_argument("--fit", action="store_true", help="fit per-corner layer values")
    parser.add_argument("--wire-rc", nargs=2, type=float, metavar=("RES", "CAP"),
                        help="the placement estimate's set_wire_rc -signal values, scaled by the placement ratio")
    args = parser.parse_args()
    by_corner = args.flow_slow is not None or args.flow_fast is not None
    if by_corner and (args.flow_slow is None or args.flow_fast is None):
        parser.error("--flow-slow and --flow-fast go together")
    if args.flow is None and not by_corner:
        parser.error("give --flow, or --flow-slow and --flow-fast")
    if args.flow is None and (args.fit or args.estimate or args.wire_rc):
        parser.error("--fit, --estimate and --wire-rc need --flow")

    try:
        routing = read_def(args.def_file)
        flow = read_spef(args.flow) if args.flow else None
        flow_corner = {"slow": read_spef(args.flow_slow), "fast": read_spef(args.flow_fast)} if by_corner else {}
        signoff = {"slow": read_spef(args.slow), "fast": read_spef(args.fast)}
        estimates = {}
        for item in args.estimate:
            if "=" not in item:
                raise InputError(f"--estimate {item}: expected NAME=SPEF")
            label, path = item.split("=", 1)
            estimates[label] = read_spef(path)
    except InputError as error:
        print(f"fit_parasitics: {error}", file=sys.stderr)
        return 1

    # NETS
    print("read:")
    print(f"  {args.def_file}: {len(routing)} nets")
    if flow is not None:
        print(f"  {args.flow}: {len(flow)} nets (flow extraction)")
    for corner, spef in flow_corner.items():
        print(f"  {getattr(args, 'flow_' + corner)}: {len(spef)} nets (flow {corner})")
    for corner in ("slow", "fast"):
        print(f"  {getattr(args, corner)}: {len(signoff[corner])} nets (sign-off {corner})")
    for label, spef in estimates.items():
        print(f"  {label}: {len(spef)} nets")
    flows = ([flow] if flow is not None else []) + list(flow_corner.values())
    left_out = defaultdict(int)
    names = []
    for name, net in routing.items():
        if net["use"] not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            left_out[f"use {net['use']}"] += 1
        elif not net["length"]:
            left_out["no routed wire"] += 1
        elif sum(net["length"].values()) < args.min_length:
            left_out[f"shorter than {args.min_length:g} um"] += 1
        elif any(name not in spef for spef in flows):
            left_out["not in the flow's SPEF"] += 1
        elif name not in signoff["slow"] or name not in signoff["fast"]:
            left_out["not in a sign-off SPEF"] += 1
        elif any(spef[name]["total"] <= 0 for spef in flows) or signoff["slow"][name]["total"] <= 0:
            left_out["no capacitance"] += 1
        else:
            names.append(name)
    print(f"compared: {len(names)} nets")
    for reason, count in sorted(left_out.items()):
        print(f"  left out: {count} nets, {reason}")
    if len(names) < args.min_nets:
        print(f"fit_parasitics: {len(names)} nets compared, fewer than {args.min_nets}", file=sys.stderr)
        return 1

    # RATIOS BY CORNER
    # Clock nets (the trees of both clocks, USE CLOCK in the DEF) apart from
    # signal nets, each corner's copy against sign-off's at that corner.
    if by_corner:
        classes = {"signal": [n for n in names if routing[n]["use"] != "CLOCK"],
                   "clock": [n for n in names if routing[n]["use"] == "CLOCK"]}
        for label, group in classes.items():
            print(f"{label} nets: {len(group)}")
            if not group:
                print(f"fit_parasitics: no {label} nets compared", file=sys.stderr)
                return 1
        roots = [n for n in ("clk_core", "clk_ring") if n in classes["clock"]]
        print(f"clock roots compared: {' '.join(roots) or 'none'}")
        for corner in ("slow", "fast"):
            for label, group in classes.items():
                pairs = [(n, flow_corner[corner][n], signoff[corner][n]) for n in group]
                ratio_table(f"sign-off {corner} / flow {corner} extraction, {label} nets "
                            "(C total = ground + coupling, R = sum of resistors)", pairs, routing, sums=True)
    if flow is None:
        return 0

    # RATIOS
    for corner in ("slow", "fast"):
        pairs = [(n, flow[n], signoff[corner][n]) for n in names]
        ratio_table(f"sign-off {corner} / flow extraction (C total = ground + coupling, R = sum of resistors)",
                    pairs, routing)
    for label, spef in estimates.items():
        common = [n for n in names if n in spef and spef[n]["pins"] == flow[n]["pins"] and spef[n]["total"] > 0]
        print(f"\n{label}: {len(common)} nets with the same pins as the routed net, "
              f"{len(names) - len(common)} left out (missing or pins changed)")
        if len(common) < args.min_nets:
            print(f"fit_parasitics: {label}: {len(common)} nets, fewer than {args.min_nets}", file=sys.stderr)
            return 1
        for corner in ("slow", "fast"):
            pairs = [(n, spef[n], signoff[corner][n]) for n in common]
            ratio_table(f"sign-off {corner} / {label}", pairs, routing)

    # PER LENGTH
    print("\nper um of routed length, median (C in fF/um, R in ohm/um)")
    print(f"  {'layer':<10} {'nets':>6} {'flow C':>8} {'slow C':>8} {'fast C':>8} {'flow R':>8} {'sign-off R':>10}")
    for layer in LAYERS:
        group = [n for n in names if dominant(routing[n]) == layer]
        if not group:
            continue
        length = numpy.array([sum(routing[n]["length"].values()) for n in group])
        per = lambda spef, key, scale: numpy.median(numpy.array([spef[n][key] for n in group]) / length) * scale
        print(f"  {layer:<10} {len(group):>6} {per(flow, 'total', 1e15):8.4f} {per(signoff['slow'], 'total', 1e15):8.4f} "
              f"{per(signoff['fast'], 'total', 1e15):8.4f} {per(flow, 'res', 1):8.4f} {per(signoff['slow'], 'res', 1):10.4f}")

    if not args.fit:
        return 0

    # FIT
    layers = [layer for layer in LAYERS if sum(routing[n]["length"].get(layer, 0) for n in names) > 1000.0]
    cuts = [cut for cut in CUTS if sum(routing[n]["cuts"].get(cut, 0) for n in names) > 100]
    signal = [n for n in names if routing[n]["use"] != "CLOCK"]
    clock = [n for n in names if routing[n]["use"] == "CLOCK"]
    print(f"\nfit: {len(signal)} signal nets, {len(clock)} clock nets, layers {' '.join(layers)}, cuts {' '.join(cuts)}")
    total_length = {layer: sum(routing[n]["length"].get(layer, 0.0) for n in signal) for layer in layers}
    for corner in ("slow", "fast"):
        spef = signoff[corner]
        c_fit, r_fit, via_fit, c_left, r_left = fit_layers(signal, routing, spef, layers, cuts)
        if (c_fit <= 0).any() or (r_fit <= 0).any() or (via_fit <= 0).any():
            print(f"fit_parasitics: {corner}: a fitted value is not positive "
                  f"(C {c_fit}, R {r_fit}, vias {via_fit})", file=sys.stderr)
            return 1
        print(f"\n{corner}: residual of the fit, sign-off / fitted model: "
              "C median {:.3f} p10 {:.3f} p90 {:.3f}; ".format(*percentiles(c_left)) +
              "R median {:.3f} p10 {:.3f} p90 {:.3f}".format(*percentiles(r_left)))
        for layer, c_value, r_value in zip(layers, c_fit, r_fit):
            print(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_value * 1e-3:.5E} "
                  f"-capacitance {c_value * 1e12:.5E}")
        for cut, value in zip(cuts, via_fit):
            print(f"set_layer_rc -corner {corner} -via {cut} -resistance {value * 1e-3:.5E}")
        weight = numpy.array([total_length[layer] for layer in layers])
        weight = weight / weight.sum()
        if args.wire_rc and "placement" in estimates:
            # The placement estimate prices Steiner length without vias, so its
            # values are scaled by its own ratio rather than taken from the layer fit.
            placement = estimates["placement"]
            common = [n for n in names if n in placement and placement[n]["pins"] == flow[n]["pins"]
                      and placement[n]["total"] > 0 and placement[n]["res"] > 0]
            c_scale = numpy.median([spef[n]["total"] / placement[n]["total"] for n in common])
            r_scale = numpy.median([spef[n]["res"] / placement[n]["res"] for n in common])
            print(f"set_wire_rc -corner {corner} -signal -resistance {args.wire_rc[0] * r_scale:.5E} "
                  f"-capacitance {args.wire_rc[1] * c_scale:.5E}")
        else:
            print(f"set_wire_rc -corner {corner} -signal -resistance {float(weight @ r_fit) * 1e-3:.5E} "
                  f"-capacitance {float(weight @ c_fit) * 1e12:.5E}")
        if clock:
            c_clock, r_clock, _, _, _ = fit_layers(clock, routing, spef, layers, cuts)
            clock_length = numpy.array([sum(routing[n]["length"].get(layer, 0.0) for n in clock) for layer in layers])
            clock_weight = clock_length / clock_length.sum()
            print(f"set_wire_rc -corner {corner} -clock -resistance {float(clock_weight @ r_clock) * 1e-3:.5E} "
                  f"-capacitance {float(clock_weight @ c_clock) * 1e12:.5E}")
        c_ratio = numpy.array([spef[n]["total"] / flow[n]["total"] for n in names])
        r_ratio = numpy.array([spef[n]["res"] / flow[n]["res"] for n in names if flow[n]["res"] > 0])
        print(f"extraction scale {corner}: capacitance {numpy.median(c_ratio):.4f}, resistance {numpy.median(r_ratio):.4f} "
              "(median of sign-off / flow)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Area and power of a netlist by unit and by purpose, as reStructuredText tables."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# UNITS
UNITS = [
    ("u_sideband", "sideband units"),
    ("g_group", "filter groups"),
    ("g_channel", "NCOs and channel gates"),
    ("u_mixer", "mixers"),
    ("u_schedule", "schedule"),
    ("u_regs", "register file"),
    ("u_ring", "ring"),
    ("u_input", "input"),
    ("u_output", "output"),
]

# REGISTER PURPOSE
# Base names of the RTL's registers, by what they hold.
PURPOSE = [
    (r"^snapshot_(off|on)$", "power snapshots"),
    (r"^(off|on)_(low|high)$|^sum_carry$", "power sums"),
    (r"^servo(_low|_carry|_down)?$", "servo state"),
    (r"^(engine_i|engine_h|value|s3_\w+|restart|s1_\w+|s2_\w+|run|settle|snapshot|seconds|second_\w+|incomplete|channel_off)$",
     "sideband pipeline and flags"),
    (r"^(pin\d*_[ab])$", "SRAM pin registers"),
    (r"^(write_[ab])$", "SRAM write registers"),
    (r"^(mouth_[ab]|lane01_q|lane2_q|mouth_mix)$", "mouth and crossing registers"),
    (r"^accumulator$", "lane accumulators"),
    (r"^(result|lane_result|hilbert|result2|eng_i|eng_h|centre_old|centre_new)$", "lane results and engine outputs"),
    (r"^(sum_1|coef_1|centre_\d|product|op_\d|first_\d|last_\d|sub_\d|comp_\d|round_3|select_3|"
     r"read_select_2|write_select_2|centre_select_2)$", "lane pipeline"),
    (r"^(x_select|x2_select|c_select|coef|coef2|comp2|\w*_select\w*)$", "lane operand selects"),
    (r"^(cfg_\w+|step_active|\w*target\w*)$", "configuration"),
    (r"^(phase|carry_ahead|enable_q|phase_\w+)$", "NCO phase"),
]

# Registers that no base name above covers, by unit.
UNIT_PURPOSE = {
    "mixers": "mixer pipeline",
    "register file": "ring and register read path",
    "ring": "ring and register read path",
    "schedule": "schedule",
    "input": "port registers",
    "output": "port registers",
    "filter groups": "lane control",
    "NCOs and channel gates": "NCO phase",
}

FLOP = re.compile(r"^sg13g2_(s?dfrbp\w*|dfrbpq\w*|sdfbbp\w*|dllr\w*|dlhq\w*)$")


def read_lef(paths):
    area = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                area[name] = float(words[1]) * float(words[3])
    return area


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = CELL.match(statement)
        if not match:
            continue
        cell, name, rest = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(rest)}
        cells[name] = (cell, pins)
    return cells


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top level"


def register_base(name):
    base = re.sub(r"\$.*", "", name).split(".")[-1]
    return re.sub(r"(\[\d+\])+$", "", base)


def purpose_of(name):
    base = register_base(name)
    if "_copy" in name:
        return "register copies"
    for pattern, purpose in PURPOSE:
        if re.search(pattern, base):
            return purpose
    return UNIT_PURPOSE.get(unit_of(name), "other registers")


def classify(cells, area):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "X", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    hold_mux = set()
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        q = pins.get("Q")
        d = drivers.get(pins.get("D"))
        if d is None:
            continue
        d_cell, d_pins = cells[d]
        if d_cell.startswith("sg13g2_mux2") and q in d_pins.values():
            hold_mux.add(d)
        elif d_cell.startswith("sg13g2_inv"):
            inner = drivers.get(d_pins.get("A"))
            if inner and cells[inner][0].startswith("sg13g2_a22oi") and q in cells[inner][1].values():
                hold_mux.update((d, inner))
    table = []
    for name, (cell, pins) in cells.items():
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if cell.startswith("RM_"):
            kind, unit = "SRAM macros", "filter groups"
        elif FLOP.match(cell):
            kind, unit = "registers: " + purpose_of(name), unit_of(name)
        elif name in hold_mux:
            kind, unit = "hold multiplexers", "-"
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            kind, unit = "clock gates", unit_of(name)
        elif name.startswith(("clkbuf", "clkload", "clkinv")):
            kind, unit = "clock tree", "-"
        elif name.startswith("reset_tree"):
            kind, unit = "reset tree", "-"
        elif name.startswith("hold"):
            kind, unit = "hold repair", "-"
        elif re.match(r"(rebuffer|fanout|load_slew|split|wire|max_length|max_cap|input|output|place|gate|clone)\d", name):
            kind, unit = "design-rule and setup repair", "-"
        elif cell.startswith(("sg13g2_tie", "sg13g2_antenna")):
            kind, unit = "ties and antenna diodes", "-"
        else:
            kind, unit = "logic", "-"
        table.append((name, cell, kind, unit, area.get(cell, 0.0)))
    return table


def read_power(path):
    power = {}
    if not path:
        return power
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].lstrip("\\")] = float(fields[5])
    return power


def rst_table(title, rows, heads):
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * w for w in widths)
    lines = [title, "", rule, " ".join(h.ljust(w) for h, w in zip(heads, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="instance power table of the sign-off run")
    parser.add_argument("--scan-delta", type=float, default=0.0,
                        help="area a scan flop adds over the plain flop, um2")
    args = parser.parse_args()

    area = read_lef(args.lef)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("no cells read from " + args.netlist)
    missing = {cell for cell, _ in cells.values() if cell not in area and not cell.startswith(("sg13g2_fill", "sg13g2_decap"))}
    if missing:
        sys.exit("no LEF size for " + " ".join(sorted(missing)))
    power = read_power(args.power)
    if args.power and not power:
        sys.exit("no power read from " + args.power)
    table = classify(cells, area)

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, kind, unit, cell_area in table:
        watts = power.get(name, 0.0)
        if args.power and name not in power:
            sys.exit("no power for " + name)
        key = kind
        by_kind[key][0] += 1
        by_kind[key][1] += cell_area
        by_kind[key][2] += watts * 1e3
        if kind.startswith("registers") or kind == "clock gates":
            by_unit[unit][0] += 1
            by_unit[unit][1] += cell_area
            by_unit[unit][2] += watts * 1e3

    flops = sum(v[0] for k, v in by_kind.items() if k.startswith("registers"))
    standard = [row for row in table if not row[1].startswith("RM_")]
    total_area = sum(row[4] for row in standard)
    rows = []
    for kind in sorted(by_kind, key=lambda k: -by_kind[k][1]):
        count, cell_area, milliwatts = by_kind[kind]
        rows.append((kind, count, "%.0f" % cell_area, "%.1f" % (100 * cell_area / total_area) if kind != "SRAM macros" else "-",
                     "%.2f" % milliwatts if args.power else "-"))
    print(rst_table("By purpose", rows, ("purpose", "cells", "area um2", "% of std cells", "power mW")))
    rows = []
    for unit in sorted(by_unit, key=lambda u: -by_unit[u][1]):
        count, cell_area, milliwatts = by_unit[unit]
        rows.append((unit, count, "%.0f" % cell_area, "%.2f" % milliwatts if args.power else "-"))
    print(rst_table("Registers and clock gates by unit", rows, ("unit", "cells", "area um2", "power mW")))
    print("standard cells %d, area %.0f um2, registers %d" % (len(standard), total_area, flops))
    if args.scan_delta:
        print("scan flops add %.0f um2 over plain flops" % (flops * args.scan_delta))


if __name__ == "__main__":
    main()

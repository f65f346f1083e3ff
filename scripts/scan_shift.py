#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_ring")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = ("A", "CLK")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = text[text.index("module"):]
    cells = {}
    drivers = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = CELL.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, pins_text = match.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers, aliases


def clock_domain(cells, drivers, aliases, net):
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        if net in CLOCK_PORTS:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        pins = cells[driver][1]
        net = next((pins[pin] for pin in CLOCK_INPUTS if pin in pins), None)
        if net is None:
            return None
    return None


def trace_chain(cells, aliases, scan_input, scan_output):
    """Follows SCD to Q, through buffers and inverters, from the scan input to the output."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((None, left))
    length = 0
    seen = set()
    net = scan_input
    while True:
        reached = {net}
        frontier = [net]
        flops = []
        while frontier:
            item = frontier.pop()
            for name, pin in loads.get(item, []):
                if name is None:
                    following = pin
                else:
                    master, pins = cells[name]
                    if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                        flops.append(name)
                    if not re.match(r"sg13g2_(buf_|dlygate|inv_)", master):
                        continue
                    following = pins.get("X", pins.get("Y"))
                    if following is None:
                        continue
                if following not in reached:
                    reached.add(following)
                    frontier.append(following)
        if scan_output in reached and not flops:
            return length, None
        if len(flops) != 1:
            return length, f"{len(flops)} scan inputs behind net {net} after {length} flops"
        flop = flops[0]
        if flop in seen:
            return length, f"loop at {flop}"
        seen.add(flop)
        length += 1
        net = cells[flop][1].get("Q")
        if net is None:
            return length, f"{flop} has no Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the bench's flop counts here")
    options = parser.parse_args()

    cells, drivers, aliases = read_netlist(options.netlist)
    counts = dict.fromkeys(CLOCK_PORTS, 0)
    failed = False
    for name, (master, pins) in cells.items():
        if not SCAN_FLOP.fullmatch(master):
            continue
        domain = clock_domain(cells, drivers, aliases, pins.get("CLK", ""))
        if domain is None:
            print(f"scan_shift: flop {name} has no clock from a port")
            failed = True
            continue
        counts[domain] += 1
    if not any(counts.values()):
        print("scan_shift: no scan flops in the netlist")
        failed = True
    print(f"scan_shift: scan flops clk_core {counts['clk_core']} clk_ring {counts['clk_ring']}")

    # Structural lengths, printed beside the simulated ones
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(8)]
    chains.append(("ring_scan_in", "ring_scan_out"))
    lengths = []
    for scan_input, scan_output in chains:
        length, error = trace_chain(cells, aliases, scan_input, scan_output)
        lengths.append(str(length))
        if error:
            print(f"scan_shift: chain from {scan_input} breaks: {error}")
    print(f"scan_shift: traced lengths {' '.join(lengths)}")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+core_flops={counts['clk_core']}\n+ring_flops={counts['clk_ring']}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

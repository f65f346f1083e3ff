"""Copy a flat netlist with some output ports turned into internal wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in names]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]


def declare_wire(match):
    return match.group(0).replace("output", "wire", 1)


for name in names:
    pattern = r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;"
    text, count = re.subn(pattern, declare_wire, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {name}")

sys.stdout.write(text)

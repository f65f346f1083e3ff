"""Fold the register copies of a flat netlist back into their originals.

A copy (q[3]_copy1 of q[3]) must be the same cell as its original, in any
drive strength, with every input pin on the same signal, through buffers,
delay cells and inverter pairs; pins on tie cells of one value count as
the same signal. The scan input is the exception: a copy stands in the
chain right after its original or another copy of it, so its SCD must come
from the Q of one of these. The proof holds scan_en at 0, which keeps SCD
out of every register's next state. Its loads are then moved to the
original and the copy is removed, which gives a netlist that the
equivalence checker can pair with the RTL. Exits 1 when a copy has no
original or differs from it.
"""
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)")

cells = {}
drivers = {}
constants = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin.findall(body))
    cells[name] = (master, pins, match.span())
    if master == "sg13g2_tiehi" and "L_HI" in pins:
        constants[pins["L_HI"]] = 1
    if master == "sg13g2_tielo" and "L_LO" in pins:
        constants[pins["L_LO"]] = 0
    if re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$", master) and "A" in pins:
        output = pins.get("X") or pins.get("Y")
        drivers[output] = (pins["A"], master.startswith("sg13g2_inv"))


def source(net):
    inverted = False
    for _ in range(1000):
        if net in constants:
            return f"constant {constants[net] ^ inverted}", False
        if net not in drivers:
            return net, inverted
        net, odd = drivers[net]
        inverted ^= odd
    sys.exit(f"fold_copies: buffer loop at {net}")


def split(name):
    match = re.match(r"^(\\?.*?)_copy\d+((?:\$_[A-Z0-9_]+_)?)$", name)
    return (match.group(1) + match.group(2)) if match else None


family = {}
for name, (master, pins, span) in cells.items():
    original = split(name)
    if original is not None and "Q" in pins:
        family.setdefault(original, set()).add(pins["Q"])
for original, outputs in family.items():
    if original in cells and "Q" in cells[original][1]:
        outputs.add(cells[original][1]["Q"])

renames = {}
removed = []
failures = 0
for name, (master, pins, span) in cells.items():
    original = split(name)
    if original is None:
        continue
    if original not in cells:
        print(f"fold_copies: {name} has no original {original}", file=sys.stderr)
        failures += 1
        continue
    original_master, original_pins, _ = cells[original]
    if re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", original_master):
        print(f"fold_copies: {name} is {master}, its original {original_master}", file=sys.stderr)
        failures += 1
        continue
    for pin_name in set(pins) | set(original_pins):
        if pin_name in ("Q", "Q_N"):
            continue
        if pin_name == "SCD":
            scan_source, inverted = source(pins.get("SCD", ""))
            if inverted or scan_source not in family.get(original, ()):
                print(f"fold_copies: {name} pin SCD comes from {scan_source}, not from {original} or its copies",
                      file=sys.stderr)
                failures += 1
            continue
        if source(pins.get(pin_name, "")) != source(original_pins.get(pin_name, "")):
            print(f"fold_copies: {name} pin {pin_name} differs from {original}", file=sys.stderr)
            failures += 1
    renames[pins["Q"]] = original_pins["Q"]
    removed.append(span)

if failures:
    sys.exit(f"fold_copies: {failures} differences")

# Remove the copies and their nets' declarations, then move their loads to
# the originals' nets. An escaped name ends at the first blank, so it is
# replaced as a token, in pin lists and buses alike.
for start, end in sorted(removed, reverse=True):
    text = text[:start] + "\n" + text[end:]
for net, original in renames.items():
    text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", text, flags=re.M)
    if net.startswith("\\"):
        text = text.replace(net + " ", original + " ")
    else:
        text = re.sub(rf"(?<![\w\\]){re.escape(net)}(?![\w\[])", original, text)
sys.stdout.write(text)
print(f"fold_copies: {len(removed)} copies folded", file=sys.stderr)

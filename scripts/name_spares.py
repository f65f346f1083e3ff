"""Give each spare flop that a metal revision uses the name of the RTL
register it implements, in a copy of the routed netlist for the
equivalence proof.

The revision's record names the register of every spare flop it takes
("register u_regs.cfg_hold[0]"). The full instance name, with the suffix
that synthesis adds, comes from the revision's reference synthesis. Only
instance names change, so the proof still decides whether each flop does
what its register does. Exits 1 when a register is not found once in the
reference or a spare is not found once in the netlist.
"""
import re
import sys

record, netlist, reference = sys.argv[1:4]

wanted = {}
for line in open(record):
    match = re.match(r"^spare\s+sg13g2_sdf\S+\s+(\S+)\s+\(.*\)\s+um\s+register\s+(\S+)\s*$", line)
    if match:
        wanted[match.group(1)] = match.group(2)
if not wanted:
    sys.exit(f"name_spares: no spare register in {record}")

instances = re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(", open(reference).read(), re.M)
text = open(netlist).read()
for spare, register in sorted(wanted.items()):
    names = [name for name in instances if name.lstrip("\\") == register or name.lstrip("\\").startswith(register + "$")]
    if len(names) != 1:
        sys.exit(f"name_spares: {len(names)} instances of {register} in {reference}")
    pattern = re.compile(r"^(\s*sg13g2_\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + names[0] + " " + match.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"name_spares: {count} instances named {spare} in {netlist}")
    print(f"name_spares: {spare} is {names[0]}", file=sys.stderr)
sys.stdout.write(text)
